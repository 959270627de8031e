#!/usr/bin/env python3
"""Mutated copies of RTL modules for the equivalence proofs."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# Each edit is (file, old text, new text) and must match exactly once, so that
# a change of the RTL stops the proof instead of proving something else.
CAPTURE = "      capture0 <= !select0_n && write0_n;\n"

IDLE_START = """        SWAP_IDLE: begin
          if (swap_request) begin
            swap_state <= SWAP_CHECK;
            check_port <= '0;
            check_slot <= '0;
            check_result <= CHECK_PASSED;
            check_entry <= '0;
            reading <= 1'b1;
          end
        end
"""

VALID_SLOT = "(vt_entry[11:8] <= 4'd11)"

MUTATIONS = {
    # survivor 3: the read data capture of the high half also loads on a write
    "capture_on_write": [
        ("sram_256x32.sv", CAPTURE, "      capture0 <= !select0_n;\n"),
        ("ring_bank.sv", "  sram_256x32 u_hi (", "  sram_256x32_mutant u_hi ("),
    ],
    # broken: the capture loads on a write and never on a read
    "capture_on_write_only": [
        ("sram_256x32.sv", CAPTURE, "      capture0 <= !select0_n && !write0_n;\n"),
        ("ring_bank.sv", "  sram_256x32 u_hi (", "  sram_256x32_mutant u_hi ("),
    ],
    # survivor 28: check_slot cleared in every idle cycle
    "check_slot_idle": [
        ("sts_map.sv", IDLE_START,
         IDLE_START.replace("            check_slot <= '0;\n", "")
         .replace("          if (swap_request) begin\n", "          check_slot <= '0;\n          if (swap_request) begin\n")),
    ],
    # broken: reading set in every idle cycle
    "reading_idle": [
        ("sts_map.sv", IDLE_START,
         IDLE_START.replace("            reading <= 1'b1;\n", "")
         .replace("          if (swap_request) begin\n", "          reading <= 1'b1;\n          if (swap_request) begin\n")),
    ],
    # survivor 12: lookup_data[9], bit 1 of the source slot of half 0, inverted in the range test
    "valid_slot_bit1": [
        ("address_generator.sv", VALID_SLOT, "(((half == 0) ? (vt_entry[11:8] ^ 4'b0010) : vt_entry[11:8]) <= 4'd11)"),
    ],
    # broken: lookup_data[10], bit 2 of that field, inverted instead
    "valid_slot_bit2": [
        ("address_generator.sv", VALID_SLOT, "(((half == 0) ? (vt_entry[11:8] ^ 4'b0100) : vt_entry[11:8]) <= 4'd11)"),
    ],
}


# Drop the concurrent assertions, which the proof's reader does not take and which
# speak of the module's callers. The immediate assertions of the miters stay.
PROPERTY = re.compile(r"^[ \t]*property\b.*?^[ \t]*endproperty\b.*?\n", re.M | re.S)
ASSERT_PROPERTY = re.compile(r"^[ \t]*assert property\b[^;]*;[ \t]*\n", re.M)


def without_properties(text, name):
    text, properties = PROPERTY.subn("", text)
    text, asserts = ASSERT_PROPERTY.subn("", text)
    if properties != asserts:
        sys.exit(f"mutate: {name} declares {properties} properties and asserts {asserts}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # copy each module as it is and mutated, with a _mutant suffix on the mutated one
    for name, old, new in MUTATIONS[args.mutation]:
        text = without_properties((args.rtl / name).read_text(), name)
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: {name} holds the text to change {count} times, not once")
        module = Path(name).stem
        mutated, renamed = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
        if renamed != 1:
            sys.exit(f"mutate: module {module} not found in {name}")
        (args.out / name).write_text(text)
        (args.out / f"{module}_mutant.sv").write_text(mutated.replace(old, new))
        print(f"mutate: {args.mutation}: wrote {name} and {module}_mutant.sv to {args.out}", flush=True)


if __name__ == "__main__":
    main()
