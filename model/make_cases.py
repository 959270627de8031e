#!/usr/bin/env python3
"""Grooming switch test case generator."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grooming_model as gm  # noqa: E402

COMMAND = "python3 model/make_cases.py"

# Page pairs of the rotation run
ROTATION_STEPS = 12

# Register file opcodes
OP_END, OP_WRITE, OP_SWAP, OP_CAPACITY = 0, 1, 5, 7


def random_vt(rng, slots=range(gm.SLOTS)):
    member_group = rng.randrange(gm.VT_POSITIONS)
    return gm.VtEntry(True, rng.randrange(gm.PORTS), rng.choice(list(slots)), member_group // 7, member_group % 7)


def vt_from(port, slot, pos):
    return gm.VtEntry(True, port, slot, pos // 7, pos % 7)


def fill_mixed(rng, page, ports, vt_slots):
    """Connect every egress STS-1 of ports: STS-3c groups at random, VT-groomed at vt_slots, STS-1 elsewhere."""
    for port in ports:
        heads = [k for k in range(4) if rng.random() < 0.3 and all((port, k + 4 * n) not in vt_slots for n in range(3))]
        for head in heads:
            page[(port, head)] = gm.StsEntry(gm.STS3C_HEAD, rng.randrange(gm.PORTS), rng.randrange(4))
        for slot in range(gm.SLOTS):
            if slot % 4 in heads or (port, slot) in vt_slots:
                continue
            page[(port, slot)] = gm.StsEntry(gm.STS1, rng.randrange(gm.PORTS), rng.randrange(gm.SLOTS))


def full_load(rng, capacity, vt_source_slots, last_index_at=None):
    """All 96 egress STS-1s connected, capacity of them VT-groomed."""
    page, vt_page = gm.StsPage(), gm.VtPage()
    page[(0, 0)] = gm.StsEntry(gm.STS12C, rng.randrange(gm.PORTS))
    for k in range(4):
        page[(1, k)] = gm.StsEntry(gm.STS3C_HEAD, rng.randrange(gm.PORTS), rng.randrange(4))

    candidates = [(port, slot) for port in range(2, gm.PORTS) for slot in range(gm.SLOTS)]
    vt_slots = rng.sample(candidates, capacity)
    if last_index_at is not None and last_index_at not in vt_slots:
        vt_slots[-1] = last_index_at
    indices = list(range(capacity))
    rng.shuffle(indices)
    if last_index_at is not None:
        indices.remove(capacity - 1)
        indices.insert(vt_slots.index(last_index_at), capacity - 1)
    for (port, slot), index in zip(vt_slots, indices):
        page[(port, slot)] = gm.StsEntry(gm.VT_GROOMED, rng.randrange(gm.PORTS), rng.randrange(gm.SLOTS), index)
        for pos in range(gm.VT_POSITIONS):
            vt_page[(index, pos)] = random_vt(rng, vt_source_slots)

    fill_mixed(rng, page, range(2, gm.PORTS), set(vt_slots))
    return page, vt_page


def latency_config(capacity):
    """Slot-reversing STS connections and VT sources in every bank and position."""
    page, vt_page = gm.StsPage(), gm.VtPage()
    for slot in range(gm.SLOTS):
        page[(0, slot)] = gm.StsEntry(gm.STS1, 1, 11 - slot)
        page[(3, slot)] = gm.StsEntry(gm.STS1, slot % gm.PORTS, 11 - slot)
        page[(4, slot)] = gm.StsEntry(gm.STS1, 7, slot)
    for k in range(4):
        page[(1, k)] = gm.StsEntry(gm.STS3C_HEAD, 2, 3 - k)
    page[(2, 0)] = gm.StsEntry(gm.STS12C, 3)

    order = [0, 11, *range(1, 11)]
    vt_slots = [(6, slot) for slot in order] + [(5, slot) for slot in order] + [(7, slot) for slot in order]
    for index, (port, slot) in enumerate(vt_slots[:capacity]):
        page[(port, slot)] = gm.StsEntry(gm.VT_GROOMED, (index + 3) % gm.PORTS, 11 - slot, index)
        for pos in range(gm.VT_POSITIONS):
            source_pos = gm.VT_POSITIONS - 1 - pos if index % 2 == 0 else (pos + 7 * index) % gm.VT_POSITIONS
            vt_page[(index, pos)] = vt_from((index + pos) % gm.PORTS, (5 * index + pos) % gm.SLOTS, source_pos)

    # Place the longest and the shortest ring stays
    vt_page[(page[(6, 11)].index, 27)] = vt_from(2, 0, 0)
    vt_page[(page[(6, 0)].index, 0)] = vt_from(5, 11, 27)

    for slot in range(gm.SLOTS):
        if page[(5, slot)].kind == gm.UNEQUIPPED:
            page[(5, slot)] = gm.StsEntry(gm.STS1, 0, slot)
        if page[(7, slot)].kind == gm.UNEQUIPPED and slot % 3:
            page[(7, slot)] = gm.StsEntry(gm.STS1, 6, (slot + 5) % gm.SLOTS)
    return page, vt_page


def traffic_config(rng, capacity):
    """A moderate map with two VT-groomed STS-1s, for the reset and marker runs."""
    page, vt_page = gm.StsPage(), gm.VtPage()
    page[(2, 0)] = gm.StsEntry(gm.STS12C, 5)
    page[(4, 1)] = gm.StsEntry(gm.STS3C_HEAD, 0, 2)
    page[(4, 3)] = gm.StsEntry(gm.STS3C_HEAD, 6, 0)
    vt_slots = {(1, 0): 0, (6, 7): 1}
    for (port, slot), index in vt_slots.items():
        page[(port, slot)] = gm.StsEntry(gm.VT_GROOMED, rng.randrange(gm.PORTS), rng.randrange(gm.SLOTS), index)
        for pos in range(gm.VT_POSITIONS):
            vt_page[(index, pos)] = random_vt(rng)
    for port in (0, 1, 3, 4, 5, 6, 7):
        for slot in range(gm.SLOTS):
            taken = page.governing(port, slot)[0] != "own" or (port, slot) in vt_slots
            if not taken and rng.random() < 0.7:
                page[(port, slot)] = gm.StsEntry(gm.STS1, rng.randrange(gm.PORTS), rng.randrange(gm.SLOTS))
    return page, vt_page


def swap_configs(rng, capacity):
    """Two page pairs that differ on every egress port, in STS and in VT sources."""
    first, first_vt = gm.StsPage(), gm.VtPage()
    first[(0, 0)] = gm.StsEntry(gm.STS12C, 1)
    for k in range(4):
        first[(1, k)] = gm.StsEntry(gm.STS3C_HEAD, 6, k)
    shared = {(3, 5): 0, (5, 0): 1, (7, 10): 2}
    for (port, slot), index in shared.items():
        first[(port, slot)] = gm.StsEntry(gm.VT_GROOMED, 4, 9, index)
    first[(2, 6)] = gm.StsEntry(gm.VT_GROOMED, 0, 3, 3)
    fill_mixed(rng, first, range(2, gm.PORTS), set(shared) | {(2, 6)})

    second, second_vt = gm.StsPage(), gm.VtPage()
    second[(1, 0)] = gm.StsEntry(gm.STS12C, 4)
    for k in range(4):
        second[(0, k)] = gm.StsEntry(gm.STS3C_HEAD, 2, 3 - k)
    for (port, slot), index in shared.items():
        second[(port, slot)] = gm.StsEntry(gm.VT_GROOMED, 4, 9, index)
    second[(6, 2)] = gm.StsEntry(gm.VT_GROOMED, 1, 1, 4)
    fill_mixed(rng, second, range(2, gm.PORTS), set(shared) | {(6, 2)})
    for port in range(2, gm.PORTS):
        for slot in range(gm.SLOTS):
            if (port, slot) not in shared and second[(port, slot)] == first[(port, slot)]:
                second[(port, slot)] = gm.StsEntry(gm.STS1, (first[(port, slot)].port + 1) % gm.PORTS, rng.randrange(gm.SLOTS))

    for index in range(5):
        for pos in range(gm.VT_POSITIONS):
            if index != 4:
                first_vt[(index, pos)] = random_vt(rng)
            if index != 3:
                second_vt[(index, pos)] = random_vt(rng)
    return (first, first_vt), (second, second_vt)


def refused_steps(capacity):
    """Bad pages, each loaded into an empty standby page 1 and cleared after its check."""
    # The VT index field has 4 bits, so at VT_CAPACITY 16 no index is out of range.
    out_of_range = [
        ("VT index out of range", [((7, 11), gm.StsEntry(gm.VT_GROOMED, 0, 0, capacity))]),
        ("VT index 15", [((0, 4), gm.StsEntry(gm.VT_GROOMED, 0, 0, 15))]),
    ] if capacity < 16 else []
    return [
        ("illegal type 5", [((2, 3), gm.StsEntry(5, 1, 1))]),
        ("illegal type 7", [((0, 0), gm.StsEntry(7, 0, 0))]),
        ("STS-3c head in slot 5", [((4, 5), gm.StsEntry(gm.STS3C_HEAD, 3, 1))]),
        ("STS-12c in slot 2", [((6, 2), gm.StsEntry(gm.STS12C, 2, 0))]),
        ("STS-3c head from slot 6", [((3, 1), gm.StsEntry(gm.STS3C_HEAD, 0, 6))]),
        ("STS-1 from slot 12", [((5, 7), gm.StsEntry(gm.STS1, 2, 12))]),
        ("VT-groomed from slot 15", [((1, 2), gm.StsEntry(gm.VT_GROOMED, 3, 15, 0))]),
        *out_of_range,
        ("VT index twice", [((2, 0), gm.StsEntry(gm.VT_GROOMED, 1, 1, 3)), ((6, 9), gm.StsEntry(gm.VT_GROOMED, 2, 2, 3))]),
        ("first failure wins", [((3, 2), gm.StsEntry(6, 0, 0)), ((1, 5), gm.StsEntry(gm.STS1, 0, 13))]),
    ]


def refused_good_page(rng, capacity):
    """A page that passes only because its faulty entries are ignored, with invalid VT entries."""
    page, vt_page = gm.StsPage(), gm.VtPage()
    page[(0, 0)] = gm.StsEntry(gm.STS12C, 3)
    page[(0, 5)] = gm.StsEntry(7, 1, 14)
    page[(0, 9)] = gm.StsEntry(gm.VT_GROOMED, 1, 1, 0)
    page[(3, 2)] = gm.StsEntry(gm.STS3C_HEAD, 5, 1)
    page[(3, 6)] = gm.StsEntry(5, 0, 0)
    page[(3, 10)] = gm.StsEntry(gm.STS12C, 2, 0)
    vt_slots = {(2, 4): 0, (5, 11): 1, (7, 0): 2}
    for (port, slot), index in vt_slots.items():
        page[(port, slot)] = gm.StsEntry(gm.VT_GROOMED, rng.randrange(gm.PORTS), rng.randrange(gm.SLOTS), index)
        for pos in range(gm.VT_POSITIONS):
            vt_page[(index, pos)] = random_vt(rng)
    invalid = [gm.VtEntry(False, 3, 4, 1, 2), gm.VtEntry(False), gm.VtEntry(True, 1, 12, 0, 0), gm.VtEntry(True, 2, 15, 3, 6),
               gm.VtEntry(True, 4, 3, 0, 7), gm.VtEntry(True, 6, 8, 3, 7)]
    for number, entry in enumerate(invalid):
        vt_page[(number % 3, 4 * number + 1)] = entry
    for port in (1, 4, 6):
        for slot in range(gm.SLOTS):
            if (port, slot) not in vt_slots:
                page[(port, slot)] = gm.StsEntry(gm.STS1, rng.randrange(gm.PORTS), rng.randrange(gm.SLOTS))
    return page, vt_page


def vt_check_slots(capacity):
    """Egress STS-1s for VT indices, one a port first, in the order that the page check meets them."""
    slots = [(port, (5 * port + 3) % gm.SLOTS) for port in range(gm.PORTS)]
    slots += [(port, (5 * port + 9) % gm.SLOTS) for port in range(gm.PORTS)]
    return sorted(slots[:capacity])


def ordered_page(rng, capacity, order):
    """A good page whose VT indices the page check meets in the given order."""
    page = gm.StsPage()
    vt_slots = vt_check_slots(capacity)
    for (port, slot), index in zip(vt_slots, order):
        page[(port, slot)] = gm.StsEntry(gm.VT_GROOMED, rng.randrange(gm.PORTS), rng.randrange(gm.SLOTS), index)
    fill_mixed(rng, page, range(gm.PORTS), set(vt_slots))
    return page


def rotation_config(rng, capacity, step):
    """One of twelve page pairs in which every egress port carries a VT-groomed STS-1 and three STS-3c groups.

    Even steps go to page 1 and odd ones to page 0. Over the twelve steps every egress STS-1 is VT-groomed
    once, and the STS fields of every other pair on a page are complemented, so every field bit of every head
    takes both values on each page.
    """
    page, vt_page = gm.StsPage(), gm.VtPage()
    flip = step // 2 % 2
    for port in range(gm.PORTS):
        index = (3 * port + step) % 8
        vt_slot = (step + 5 * port) % gm.SLOTS
        vt_group = vt_slot % 4
        page[(port, vt_slot)] = gm.StsEntry(gm.VT_GROOMED, rng.randrange(gm.PORTS), rng.randrange(gm.SLOTS), index)
        for pos in range(gm.VT_POSITIONS):
            vt_page[(index, pos)] = random_vt(rng)
        for head in range(4):
            if head == vt_group:
                continue
            source_port = (port + head) % gm.PORTS
            source_slot = (port + head) % 4
            if flip:
                source_port, source_slot = 7 - source_port, 3 - source_slot
            page[(port, head)] = gm.StsEntry(gm.STS3C_HEAD, source_port, source_slot)
        for slot in range(vt_group, gm.SLOTS, 4):
            if slot == vt_slot:
                continue
            source_port = (port + slot + 1) % gm.PORTS
            source_slot = 4 + (port + slot) % 8
            if flip:
                source_port, source_slot = 7 - source_port, 15 - source_slot
            page[(port, slot)] = gm.StsEntry(gm.STS1, source_port, source_slot)
    return page, vt_page


def clearing_writes(page_number, old, new):
    """Zero writes for the entries that the old content of a page sets and the new one leaves unequipped."""
    return [(gm.sts_address(page_number, port, slot), 0)
            for port in range(gm.PORTS) for slot in range(gm.SLOTS)
            if old[(port, slot)].word() and not new[(port, slot)].word()]


def register_line(op, address, data):
    return f"{op:01x}{address:03x}{data:08x}"


def swap_line(page, capacity):
    result, entry = gm.check_page(page, capacity)
    return register_line(OP_SWAP, 0, entry << 8 | result)


def table_lines(page, vt_page, table=None):
    table = table or gm.source_table(page, vt_page)
    lines = []
    for port in range(gm.PORTS):
        for slot in range(gm.SLOTS):
            for column_class in range(gm.CLASSES):
                source = table[(port, slot, column_class)]
                word = 0 if source is None else 1 << 15 | source.port << 12 | source.slot << 8 | source.kind << 5 | max(source.pos, 0)
                lines.append(f"{word:04x}")
    return lines


def write_case(folder, name, lines, what, capacity):
    header = [f"// Generated by {COMMAND} for VT_CAPACITY {capacity}; do not edit.", f"// {what}"]
    path = folder / f"{name}.hex"
    path.write_text("\n".join(header + lines) + "\n")
    print(f"  wrote {path} ({len(lines)} lines)")


def config_case(folder, name, page, vt_page, capacity, page_number=1, swap=True):
    lines = [register_line(OP_CAPACITY, 0, capacity)]
    lines += [register_line(OP_WRITE, address, data) for address, data in gm.page_writes(page_number, page, vt_page, capacity)]
    if swap:
        lines.append(swap_line(page, capacity))
    lines.append(register_line(OP_END, 0, 0))
    write_case(folder, f"{name}_regs", lines, f"{name}: register writes (op, address, data)", capacity)
    write_case(folder, f"{name}_table", table_lines(page, vt_page), f"{name}: expected source of each egress (port, slot, column class)", capacity)


def refusal_lines(page_number, steps, capacity):
    """Each bad page written into an empty standby page, checked and cleared again."""
    lines = []
    for what, entries in steps:
        page = gm.StsPage()
        for key, entry in entries:
            page[key] = entry
            lines.append(register_line(OP_WRITE, gm.sts_address(page_number, *key), entry.word()))
        result, _ = gm.check_page(page, capacity)
        assert result != gm.CHECK_PASS, what
        lines.append(swap_line(page, capacity))
        lines += [register_line(OP_WRITE, gm.sts_address(page_number, *key), 0) for key, _ in entries]
    return lines


def refused_case(folder, rng, capacity):
    lines = [register_line(OP_CAPACITY, 0, capacity)]
    lines += refusal_lines(1, refused_steps(capacity), capacity)
    page, vt_page = refused_good_page(rng, capacity)
    assert gm.check_page(page, capacity)[0] == gm.CHECK_PASS
    lines += [register_line(OP_WRITE, address, data) for address, data in gm.page_writes(1, page, vt_page, capacity)]
    lines.append(swap_line(page, capacity))
    lines.append(register_line(OP_END, 0, 0))
    write_case(folder, "refused_regs", lines, "refused: bad pages with their check results, then a good page", capacity)
    write_case(folder, "refused_table", table_lines(page, vt_page), "refused: expected source of each egress (port, slot, column class)", capacity)


def register_cases(folder, rng, capacity):
    """Page checks on page 0, and VT indices met in rising and falling order on both pages."""
    first = ordered_page(rng, capacity, range(capacity))
    lines = [register_line(OP_CAPACITY, 0, capacity)]
    lines += [register_line(OP_WRITE, address, data) for address, data in gm.page_writes(1, first, gm.VtPage(), capacity)]
    lines.append(swap_line(first, capacity))
    lines.append(register_line(OP_END, 0, 0))
    write_case(folder, "registers_first_regs", lines, "registers: a page 1 whose VT indices rise in check order", capacity)

    lines = refusal_lines(0, refused_steps(capacity), capacity)
    pages = [gm.StsPage(), first]
    for page_number, order in ((0, range(capacity - 1, -1, -1)), (1, range(capacity - 1, -1, -1)), (0, range(capacity))):
        page = ordered_page(rng, capacity, order)
        assert gm.check_page(page, capacity)[0] == gm.CHECK_PASS
        lines += [register_line(OP_WRITE, address, data) for address, data in clearing_writes(page_number, pages[page_number], page)]
        lines += [register_line(OP_WRITE, address, data) for address, data in gm.page_writes(page_number, page, gm.VtPage(), capacity)]
        lines.append(swap_line(page, capacity))
        pages[page_number] = page
    lines.append(register_line(OP_END, 0, 0))
    write_case(folder, "registers_second_regs", lines, "registers: refused pages on page 0, then VT indices in falling and rising order", capacity)


def rotation_cases(folder, rng, capacity):
    pages = [gm.StsPage(), gm.StsPage()]
    for step in range(ROTATION_STEPS):
        page_number = 1 - step % 2
        page, vt_page = rotation_config(rng, capacity, step)
        assert gm.check_page(page, capacity)[0] == gm.CHECK_PASS
        name = f"rotation_{step}"
        lines = [register_line(OP_CAPACITY, 0, capacity)]
        lines += [register_line(OP_WRITE, address, data) for address, data in clearing_writes(page_number, pages[page_number], page)]
        lines += [register_line(OP_WRITE, address, data) for address, data in gm.page_writes(page_number, page, vt_page, capacity)]
        if step == 0:
            lines.append(swap_line(page, capacity))
        lines.append(register_line(OP_END, 0, 0))
        write_case(folder, f"{name}_regs", lines, f"{name}: register writes (op, address, data)", capacity)
        write_case(folder, f"{name}_table", table_lines(page, vt_page), f"{name}: expected source of each egress (port, slot, column class)", capacity)
        pages[page_number] = page


def concatenation_steps():
    """Bad STS-3c and STS-12c pages that the refused run leaves out."""
    return [
        ("STS-3c head in slot 0 from slot 5", [((6, 0), gm.StsEntry(gm.STS3C_HEAD, 1, 5))]),
        ("STS-12c in slot 7 behind STS-1s in slots 0 and 3", [((5, 0), gm.StsEntry(gm.STS1, 2, 2)), ((5, 3), gm.StsEntry(gm.STS1, 0, 1)),
                                                               ((5, 7), gm.StsEntry(gm.STS12C, 4, 0))]),
    ]


def concatenation_page(rng, capacity):
    """An STS-12c with source slot field 3, and ignored VT-groomed members that reuse live VT indices.

    In check order the live index 0 comes before its ignored copy behind the STS-3c head (4,1), and the ignored
    index 1 behind the STS-12c comes before its live copy, so a check that judged ignored entries would fail
    either way.
    """
    page, vt_page = gm.StsPage(), gm.VtPage()
    page[(2, 0)] = gm.StsEntry(gm.STS12C, 5, 3)
    page[(2, 6)] = gm.StsEntry(gm.VT_GROOMED, 7, 1, 1)
    page[(4, 1)] = gm.StsEntry(gm.STS3C_HEAD, 3, 2)
    page[(4, 9)] = gm.StsEntry(gm.VT_GROOMED, 6, 6, 0)
    page[(1, 5)] = gm.StsEntry(gm.VT_GROOMED, 0, 7, 0)
    page[(6, 2)] = gm.StsEntry(gm.VT_GROOMED, 3, 4, 1)
    for index in range(2):
        for pos in range(gm.VT_POSITIONS):
            vt_page[(index, pos)] = random_vt(rng)
    for port in (0, 3, 7):
        for slot in range(gm.SLOTS):
            page[(port, slot)] = gm.StsEntry(gm.STS1, rng.randrange(gm.PORTS), rng.randrange(gm.SLOTS))
    return page, vt_page


def concatenation_case(folder, rng, capacity):
    page, vt_page = concatenation_page(rng, capacity)
    assert gm.check_page(page, capacity) == (gm.CHECK_PASS, 0)
    table = gm.source_table(page, vt_page)
    for slot in range(gm.SLOTS):
        for column_class in range(gm.CLASSES):
            assert table[(2, slot, column_class)] == gm.Source(5, slot, column_class - 1, gm.KIND_STS12C)
            assert slot % 4 != 1 or table[(4, slot, column_class)].kind == gm.KIND_STS3C
    lines = [register_line(OP_CAPACITY, 0, capacity)]
    lines += refusal_lines(1, concatenation_steps(), capacity)
    lines += [register_line(OP_WRITE, address, data) for address, data in gm.page_writes(1, page, vt_page, capacity)]
    lines.append(swap_line(page, capacity))
    lines.append(register_line(OP_END, 0, 0))
    write_case(folder, "concatenation_regs", lines, "concatenation: refused STS-3c and STS-12c pages, then a good page", capacity)
    write_case(folder, "concatenation_table", table_lines(page, vt_page, table), "concatenation: expected source of each egress (port, slot, column class)", capacity)


def vt_reset_page():
    """(5,7) VT-groomed with index 3, whose only VT entry is position 0, and a few STS-1s."""
    page, vt_page = gm.StsPage(), gm.VtPage()
    page[(5, 7)] = gm.StsEntry(gm.VT_GROOMED, 2, 9, 3)
    vt_page[(3, 0)] = vt_from(6, 4, 9)
    for (port, slot), (source_port, source_slot) in {(0, 0): (3, 3), (1, 4): (7, 11), (5, 3): (4, 8), (7, 11): (0, 0)}.items():
        page[(port, slot)] = gm.StsEntry(gm.STS1, source_port, source_slot)
    return page, vt_page


def vt_reset_case(folder, rng, capacity):
    """The page pair loaded after a core reset on stale VT pages, first into page 1 and then into page 0."""
    page, vt_page = vt_reset_page()
    stale = [{word: rng.getrandbits(32) | 0x80008000 for word in range(256)} for _ in range(2)]
    state = gm.MapState(capacity, stale)
    state.core_reset()
    tables = []
    for name, page_number in (("vt_reset", 1), ("vt_reset_again", 0)):
        writes = [(gm.sts_address(page_number, port, slot), page[(port, slot)].word())
                  for port in range(gm.PORTS) for slot in range(gm.SLOTS) if page[(port, slot)].word()]
        writes += [(gm.vt_address(page_number, word), data) for word, data in vt_page.set_words(capacity).items()]
        assert all(state.write(address, data) for address, data in writes)
        assert state.swap() == (gm.CHECK_PASS, 0) and state.active == page_number
        tables.append(state.source_table())
        lines = [register_line(OP_CAPACITY, 0, capacity)]
        lines += [register_line(OP_WRITE, address, data) for address, data in writes]
        lines.append(swap_line(page, capacity))
        lines.append(register_line(OP_END, 0, 0))
        write_case(folder, f"{name}_regs", lines, f"{name}: the map of the VT reset run on page {page_number}, VT position 0 alone", capacity)
    assert tables[0] == tables[1] == gm.source_table(page, vt_page)
    assert all(tables[0][(5, 7, 1 + pos)] is None for pos in range(1, gm.VT_POSITIONS))
    write_case(folder, "vt_reset_table", table_lines(page, vt_page, tables[0]), "vt_reset: expected source of each egress (port, slot, column class)", capacity)


def silent_port_config(rng, capacity):
    """Connections of every kind from port 3, which carries no markers, and some from port 0."""
    page, vt_page = gm.StsPage(), gm.VtPage()
    page[(0, 0)] = gm.StsEntry(gm.STS12C, 3)
    page[(1, 2)] = gm.StsEntry(gm.STS3C_HEAD, 3, 1)
    page[(1, 0)] = gm.StsEntry(gm.STS3C_HEAD, 0, 2)
    page[(5, 4)] = gm.StsEntry(gm.VT_GROOMED, 3, 7, 0)
    page[(6, 10)] = gm.StsEntry(gm.VT_GROOMED, 0, 5, 1)
    for pos in range(gm.VT_POSITIONS):
        vt_page[(0, pos)] = gm.VtEntry(True, 3, rng.randrange(gm.SLOTS), pos // 7, pos % 7)
        vt_page[(1, pos)] = random_vt(rng)
    for port in (2, 3, 4, 7):
        for slot in range(gm.SLOTS):
            page[(port, slot)] = gm.StsEntry(gm.STS1, rng.choice((0, 3, 3, rng.randrange(gm.PORTS))), rng.randrange(gm.SLOTS))
    return page, vt_page


def rtl_capacity():
    """The default VT_CAPACITY of the top level, which the testbench finds in ID."""
    top = Path(__file__).resolve().parent.parent / "rtl" / "grooming_switch.sv"
    found = re.search(r"parameter\s+int\s+VT_CAPACITY\s*=\s*(\d+)", top.read_text()) if top.exists() else None
    return int(found[1]) if found else 12


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vt-capacity", type=int, default=rtl_capacity(), help="default: the RTL's")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    capacity = arguments.vt_capacity
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    print(f"generating cases for VT_CAPACITY {capacity} into {folder}")

    rng = random.Random(20261219)
    config_case(folder, "workload", *full_load(rng, capacity, range(gm.SLOTS)), capacity)
    config_case(folder, "latency", *latency_config(capacity), capacity)
    config_case(folder, "same_bank", *full_load(rng, capacity, (0, 4, 8), last_index_at=(3, 0)), capacity)
    (first, first_vt), (second, second_vt) = swap_configs(rng, capacity)
    config_case(folder, "swap_first", first, first_vt, capacity)
    config_case(folder, "swap_second", second, second_vt, capacity, page_number=0, swap=False)
    refused_case(folder, rng, capacity)
    config_case(folder, "traffic", *traffic_config(rng, capacity), capacity)
    register_cases(folder, rng, capacity)
    rotation_cases(folder, rng, capacity)
    concatenation_case(folder, random.Random(20261220), capacity)
    vt_reset_case(folder, random.Random(20261221), capacity)
    config_case(folder, "silent_port", *silent_port_config(random.Random(20261222), capacity), capacity)
    print("done")


if __name__ == "__main__":
    main()
