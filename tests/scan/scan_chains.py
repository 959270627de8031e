#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf)\w*$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)\w*$")
# The layout gates each scan_out with scan_mode, which is 1 while shifting.
# Timing repair may rebuild that gate as an AND or as a NAND and an inverter.
SCAN_OUT_GATE = re.compile(r"sky130_fd_sc_hd__and2_\w+$")
SCAN_OUT_NAND = re.compile(r"sky130_fd_sc_hd__nand2_\w+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s\w*df\w*$")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__e?df\w*$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s{}]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.masters = {}
        self.pins = {}
        self.tokens = {}
        self.spans = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        for match in INSTANCE.finditer(self.text):
            master, name = match.group(1), plain(match.group(2))
            tokens = {pin: net for pin, net in PIN.findall(match.group(3)) if net}
            pins = {pin: plain(net) for pin, net in tokens.items()}
            self.masters[name] = master
            self.pins[name] = pins
            self.tokens[name] = tokens
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        for match in ASSIGN.finditer(self.text):
            self.aliases[plain(match.group(2))].append(plain(match.group(1)))

    def of_master(self, pattern):
        return [name for name, master in self.masters.items() if pattern.match(master)]

    def drives_scan_out(self, net, seen=None):
        """Whether a net reaches a scan_out port through buffers, inverters and assigns alone."""
        # Timing repair may rebuild and rename the scan_out gate, so the gate is
        # known by the port that it drives rather than by its name.
        seen = set() if seen is None else seen
        if net in seen:
            return False
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            return True
        for name, pin in self.loads.get(net, []):
            master = self.masters[name]
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = self.pins[name].get("X", self.pins[name].get("Y"))
                if output and self.drives_scan_out(output, seen):
                    return True
        return any(self.drives_scan_out(alias, seen) for alias in self.aliases.get(net, []))

    def successors(self, net, inverted=False, seen=None):
        """Scan inputs and scan outputs that a net reaches through buffers, inverters, scan_out gates and assigns."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match:
            found.append(("port", int(match.group(1)), inverted))
        for name, pin in self.loads.get(net, []):
            master = self.masters[name]
            if pin == "SCD":
                found.append(("flop", name, inverted))
            elif pin == "A" and BUFFER.match(master) and "X" in self.pins[name]:
                found += self.successors(self.pins[name]["X"], inverted, seen)
            elif pin == "A" and INVERTER.match(master) and "Y" in self.pins[name]:
                found += self.successors(self.pins[name]["Y"], not inverted, seen)
            elif pin in ("A", "B") and SCAN_OUT_GATE.match(master) and "X" in self.pins[name] \
                    and self.drives_scan_out(self.pins[name]["X"]):
                found += self.successors(self.pins[name]["X"], inverted, seen)
            elif pin in ("A", "B") and SCAN_OUT_NAND.match(master) and "Y" in self.pins[name] \
                    and self.drives_scan_out(self.pins[name]["Y"]):
                found += self.successors(self.pins[name]["Y"], not inverted, seen)
        for alias in self.aliases.get(net, []):
            found += self.successors(alias, inverted, seen)
        return found


def trace(netlist, chain):
    """Follow one chain, returning its flops and whether scan_out is inverted."""
    flops = []
    visited = set()
    net = f"scan_in[{chain}]"
    inverted = False
    while True:
        found = netlist.successors(net, inverted)
        if len(found) != 1:
            targets = ", ".join(f"{kind} {target}" for kind, target, _ in found) or "nothing"
            raise ValueError(f"chain {chain}: after {len(flops)} flops net {net} reaches {targets}")
        kind, target, inverted = found[0]
        if kind == "port":
            if target != chain:
                raise ValueError(f"chain {chain} ends at scan_out[{target}]")
            return flops, inverted
        if target in visited:
            raise ValueError(f"chain {chain} loops back to {target}")
        visited.add(target)
        flops.append(target)
        net = netlist.pins[target].get("Q")
        if net is None:
            raise ValueError(f"chain {chain}: {target} has no Q connection")


def swap_scan_inputs(netlist, first, second):
    """Copy of the netlist text with the SCD nets of two flops exchanged."""
    first_net = netlist.tokens[first]["SCD"]
    second_net = netlist.tokens[second]["SCD"]
    edits = []
    for name, net in ((first, second_net), (second, first_net)):
        start, end = netlist.spans[name]
        body = netlist.text[start:end]
        token = f"{net} " if net.startswith("\\") else net
        body, count = re.subn(r"\.SCD\(\s*(\\\S+|[^()\s]*)\s*\)", lambda _: f".SCD({token})", body)
        if count != 1:
            raise ValueError(f"{name} has {count} SCD connections")
        edits.append((start, end, body))
    text = netlist.text
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--report", help="chain list to write")
    parser.add_argument("--plusargs", help="simulator plusargs with the chain lengths")
    parser.add_argument("--swap", metavar="CHAIN:FIRST:SECOND",
                        help="exchange the scan inputs of two flops of a chain (positions from 1)")
    parser.add_argument("--out", help="netlist copy written with --swap")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"scan_chains: reading {arguments.netlist}", flush=True)
    netlist = Netlist(arguments.netlist)
    scan_flops = netlist.of_master(SCAN_FLOP)
    plain_flops = [name for name in netlist.of_master(PLAIN_FLOP) if not name.startswith("spare_")]
    spare_flops = [name for name in netlist.of_master(PLAIN_FLOP) if name.startswith("spare_")]
    print(f"scan_chains: {len(netlist.masters)} instances, {len(scan_flops)} scan flops", flush=True)
    print(f"scan_chains: {len(spare_flops)} spare flops (spare_*) left out of the chains", flush=True)

    # Trace every chain
    chains = []
    errors = 0
    for chain in range(CHAINS):
        try:
            flops, inverted = trace(netlist, chain)
        except ValueError as error:
            print(f"scan_chains: ERROR {error}")
            errors += 1
            chains.append(([], False))
            continue
        chains.append((flops, inverted))
        print(f"scan_chains: chain {chain}: {len(flops)} flops{', inverted' if inverted else ''}, "
              f"first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}", flush=True)

    # Every flop sits on exactly one chain
    on_chains = sum(len(flops) for flops, _ in chains)
    if on_chains != len(scan_flops):
        print(f"scan_chains: ERROR {on_chains} flops on chains, {len(scan_flops)} scan flops in the netlist")
        errors += 1
    if plain_flops:
        print(f"scan_chains: ERROR {len(plain_flops)} flops without scan, the first {plain_flops[0]}")
        errors += 1

    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("# chain length inverted first last\n")
            for chain, (flops, inverted) in enumerate(chains):
                first, last = (flops[0], flops[-1]) if flops else ("-", "-")
                report.write(f"{chain} {len(flops)} {int(inverted)} {first} {last}\n")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as plusargs:
            for chain, (flops, inverted) in enumerate(chains):
                plusargs.write(f"+chain_length_{chain}={len(flops)}\n+chain_inverted_{chain}={int(inverted)}\n")

    # Break one chain on request
    if arguments.swap:
        chain, first, second = (int(field) for field in arguments.swap.split(":"))
        flops = chains[chain][0]
        if not (1 <= first <= len(flops) and 1 <= second <= len(flops)) or first == second:
            print(f"scan_chains: ERROR positions {first} and {second} are not two flops of chain {chain}")
            sys.exit(1)
        Path(arguments.out).write_text(swap_scan_inputs(netlist, flops[first - 1], flops[second - 1]))
        print(f"scan_chains: wrote {arguments.out} with the scan inputs of {flops[first - 1]} (position {first}) "
              f"and {flops[second - 1]} (position {second}) of chain {chain} exchanged")

    if errors:
        print(f"scan_chains: FAIL, {errors} errors")
        sys.exit(1)
    print(f"scan_chains: {on_chains} scan flops on {CHAINS} chains, longest {max(len(f) for f, _ in chains)}")


if __name__ == "__main__":
    main()
