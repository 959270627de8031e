#!/usr/bin/env python3
"""Hold the wiring of unchanged nets as fixed shapes, and splice the new routes back."""

import argparse
import re
import sys
from pathlib import Path


def read_layer_rules(tech_lef, units):
    """Default wire width and spacing of each routing layer, in DEF units."""
    widths = {}
    spacings = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and layer is not None and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif len(words) >= 2 and words[0] == "SPACING" and layer is not None and layer not in spacings:
            spacings[layer] = round(float(words[1]) * units)
        elif len(words) >= 3 and words[0] == "WIDTH" and words[1] == "0" and layer is not None and layer not in spacings:
            spacings[layer] = round(float(words[2]) * units)
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths, spacings


def read_rule_spacings(text):
    """Spacing of each non-default rule by layer, in DEF units."""
    rules = {}
    match = re.search(r"\nNONDEFAULTRULES \d+ ;\n(.*?)\nEND NONDEFAULTRULES", text, re.S)
    if match:
        for rule in re.split(r"\n\s*- ", "\n" + match.group(1))[1:]:
            name = rule.split()[0]
            rules[name] = {layer: int(spacing) for layer, spacing in
                           re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", rule)}
    return rules


def split_sections(text):
    """The text before the NETS section, its entries by name, and the text after it."""
    start = text.index("\nNETS ")
    body_start = text.index("\n", start + 1) + 1
    end = text.index("\nEND NETS", body_start)
    entries = {}
    order = []
    for entry in re.split(r"\n(?=    - )", text[body_start:end]):
        entry = entry.strip("\n")
        if not entry.strip():
            continue
        name = entry.split()[1].replace("\\", "")
        entries[name] = entry
        order.append(name)
    return text[:start + 1], order, entries, text[end + 1:]


def wiring_rectangles(entry, widths):
    """The shapes of a routed net entry: rectangles by layer and vias by name."""
    if "+ ROUTED" not in entry:
        return None, [], []
    head, routing = entry.split("+ ROUTED", 1)
    routing = routing.rstrip().rstrip(";")
    rectangles = []
    vias = []
    for statement in routing.split(" NEW "):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        width = widths[layer]
        position = 1
        last = None
        while position < len(words):
            word = words[position]
            if word in ("TAPER",):
                position += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif word == "(":
                values = []
                position += 1
                while words[position] != ")":
                    values.append(words[position])
                    position += 1
                position += 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    raise ValueError(f"wire extension in {entry[:80]}")
                half = width // 2
                if last is not None:
                    x0, y0 = last
                    if y == y0:
                        rectangles.append((layer, min(x, x0) - half, y - half, max(x, x0) + half, y + half))
                    elif x == x0:
                        rectangles.append((layer, x - half, min(y, y0) - half, x + half, max(y, y0) + half))
                    else:
                        raise ValueError(f"diagonal wire in {entry[:80]}")
                last = (x, y)
            elif word == "RECT":
                values = [int(words[position + index]) for index in (2, 3, 4, 5)]
                rectangles.append((layer, last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
                position += 7
            elif word == "VIRTUAL":
                raise ValueError(f"virtual wiring in {entry[:80]}")
            else:
                vias.append((layer, word, last[0], last[1]))
                position += 1
    return head.rstrip(), rectangles, vias


def special_entry(head, rectangles, vias):
    """A special net entry with the same pins and the shapes as fixed wiring."""
    statements = []
    # Widths are given even, since half of one lies to each side of the path,
    # so an odd-sized patch grows by one unit.
    for layer, x0, y0, x1, y1 in rectangles:
        if x1 - x0 >= y1 - y0:
            width = y1 - y0 + (y1 - y0) % 2
            middle = y0 + width // 2
            statements.append(f"{layer} {width} ( {x0} {middle} ) ( {x1} {middle} )")
        else:
            width = x1 - x0 + (x1 - x0) % 2
            middle = x0 + width // 2
            statements.append(f"{layer} {width} ( {middle} {y0} ) ( {middle} {y1} )")
    for layer, via, x, y in vias:
        statements.append(f"{layer} 0 ( {x} {y} ) {via}")
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    return head + "\n      + FIXED " + "\n      NEW ".join(statements) + " ;"


def hold(arguments):
    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths, spacings = read_layer_rules(arguments.tech_lef, units)
    rules = read_rule_spacings(text)
    changed = set(Path(arguments.nets).read_text().split())
    before, order, entries, after = split_sections(text)
    missing = changed - set(entries)
    if missing:
        print(f"wires: ERROR: nets to route are not in the DEF: {sorted(missing)[:10]}")
        sys.exit(1)
    kept = []
    held = []
    for name in order:
        if name in changed:
            kept.append(entries[name])
            continue
        head, rectangles, vias = wiring_rectangles(entries[name], widths)
        # Widen the wires of a net with a wider spacing rule by the extra
        # spacing, so that new wires keep the rule's distance from them.
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entries[name])
        if rule and head is not None:
            extra = {layer: spacing - spacings[layer] for layer, spacing in rules[rule.group(1)].items()
                     if spacing > spacings.get(layer, spacing)}
            rectangles = [(layer, x0 - extra.get(layer, 0), y0 - extra.get(layer, 0), x1 + extra.get(layer, 0),
                           y1 + extra.get(layer, 0)) for layer, x0, y0, x1, y1 in rectangles]
        if head is None:
            held.append(re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", entries[name]))
            continue
        held.append(special_entry(head, rectangles, vias))
    special_match = re.search(r"\nSPECIALNETS (\d+) ;\n", before)
    count = int(special_match.group(1))
    end_special = before.index("\nEND SPECIALNETS")
    before = (before[:special_match.start()] + f"\nSPECIALNETS {count + len(held)} ;\n"
              + before[special_match.end():end_special] + "\n" + "\n".join(held) + before[end_special:])
    Path(arguments.out).write_text(before + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n" + after)
    print(f"wires: {len(held)} nets held as fixed wiring, {len(kept)} left to the router "
          f"({len(changed)} changed)", flush=True)


def splice(arguments):
    text = Path(arguments.def_file).read_text()
    routed = Path(arguments.routed).read_text()
    changed = set(Path(arguments.nets).read_text().split())

    # Refuse the routes where a violation that the router left touches a changed net
    # The held nets' fixed shapes leave violations among themselves in the
    # routing session, which the check of the spliced layout does not see.
    violations = Path(arguments.drc).read_text().split("violation type:")[1:]
    touching = [block.split("\n")[0].strip() for block in violations
                if any(net.replace("\\", "") in changed for net in re.findall(r"net:(\S+)", block))]
    print(f"wires: {len(violations)} violations left in the routing session, {len(touching)} on changed nets",
          flush=True)
    if touching:
        print(f"wires: ERROR: violations on changed nets: {sorted(set(touching))}")
        sys.exit(1)
    before, order, entries, after = split_sections(text)
    _, _, routed_entries, _ = split_sections(routed)
    for name in sorted(changed):
        if name not in routed_entries:
            print(f"wires: ERROR: net {name} is not in the routed DEF")
            sys.exit(1)
        pins = len(re.findall(r"\( \S+ \S+ \)", routed_entries[name].split("+ ROUTED")[0]))
        if "+ ROUTED" not in routed_entries[name] and pins > 1:
            print(f"wires: ERROR: net {name} has {pins} pins and no route")
            sys.exit(1)
        entries[name] = routed_entries[name]
    Path(arguments.out).write_text(before + f"NETS {len(order)} ;\n" + "\n".join(entries[name] for name in order)
                                   + "\n" + after)
    print(f"wires: spliced the routes of {len(changed)} nets into {arguments.out}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    holding = commands.add_parser("hold", help="write a DEF in which only the changed nets are left to route")
    holding.add_argument("--def", dest="def_file", required=True)
    holding.add_argument("--tech-lef", required=True)
    holding.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    holding.add_argument("--out", required=True)
    splicing = commands.add_parser("splice", help="put the routes of the changed nets into the edited DEF")
    splicing.add_argument("--def", dest="def_file", required=True)
    splicing.add_argument("--routed", required=True)
    splicing.add_argument("--nets", required=True)
    splicing.add_argument("--drc", required=True, help="violations that the router left in the routing session")
    splicing.add_argument("--out", required=True)
    arguments = parser.parse_args()
    hold(arguments) if arguments.command == "hold" else splice(arguments)


if __name__ == "__main__":
    main()
