"""Grooming switch reference model."""

from dataclasses import dataclass

PORTS = 8
SLOTS = 12
COLUMNS = 90
ROWS = 9
FRAMES = 4
VT_POSITIONS = 28
ROW_CYCLES = COLUMNS * SLOTS
FRAME_CYCLES = ROWS * ROW_CYCLES
MULTIFRAME_CYCLES = FRAMES * FRAME_CYCLES
LATENCY = 432

UNEQUIPPED, STS1, STS3C_HEAD, STS12C, VT_GROOMED = range(5)

# Connection kinds in the expected source table
KIND_STS1, KIND_STS3C, KIND_STS12C, KIND_VT15, KIND_VT_FIXED = range(1, 6)
CLASSES = 1 + VT_POSITIONS

# Register map
ID_ADDRESS = 0x000
CONTROL_ADDRESS = 0x004
STATUS_ADDRESS = 0x008
MISSED_COUNT_ADDRESS = 0x00C
STS_PAGE_BASE = (0x400, 0x600)
VT_PAGE_BASE = (0x800, 0xC00)

# Page check results
CHECK_PASS, CHECK_ILLEGAL_TYPE, CHECK_HEAD_SLOT, CHECK_SOURCE_SLOT, CHECK_INDEX_RANGE, CHECK_INDEX_TWICE = range(6)


def position(frame, row, column, slot):
    return ((frame * ROWS + row) * COLUMNS + column) * SLOTS + slot


def split_position(q):
    q %= MULTIFRAME_CYCLES
    return q // FRAME_CYCLES, q // ROW_CYCLES % ROWS, q // SLOTS % COLUMNS, q % SLOTS


def vt_position(column):
    """VT position (0..27) and byte k of a column index, or None for a non-VT column."""
    for k in range(3):
        pos = column - 4 - 29 * k
        if 0 <= pos < VT_POSITIONS:
            return pos, k
    return None


def vt_column(pos, k):
    return 4 + pos + 29 * k


def markers(q):
    """(row, spe, mfr) marker levels of one position."""
    frame, row, column, slot = split_position(q)
    row_marker = column == 0 and slot == 0
    return int(row_marker), int(column >= 3), int(row_marker and frame == 0 and row == 0)


def words_per_position(capacity):
    return (capacity + 1) // 2


@dataclass(frozen=True)
class StsEntry:
    kind: int = UNEQUIPPED
    port: int = 0
    slot: int = 0
    index: int = 0

    def word(self):
        return (self.kind & 7) | (self.port & 7) << 4 | (self.slot & 15) << 8 | (self.index & 15) << 16

    @staticmethod
    def decode(word):
        return StsEntry(word & 7, word >> 4 & 7, word >> 8 & 15, word >> 16 & 15)


@dataclass(frozen=True)
class VtEntry:
    valid: bool = False
    port: int = 0
    slot: int = 0
    member: int = 0
    group: int = 0

    def half(self):
        return int(self.valid) << 15 | (self.port & 7) << 12 | (self.slot & 15) << 8 | (self.member & 3) << 3 | (self.group & 7)

    @staticmethod
    def decode(half):
        return VtEntry(bool(half >> 15 & 1), half >> 12 & 7, half >> 8 & 15, half >> 3 & 3, half & 7)

    def usable(self):
        return self.valid and self.slot <= 11 and self.group <= 6 and self.group + 7 * self.member < VT_POSITIONS

    def source_position(self):
        return self.group + 7 * self.member


class StsPage:
    """96 entries, indexed [port][slot]."""

    def __init__(self):
        self.entries = [[StsEntry() for _ in range(SLOTS)] for _ in range(PORTS)]

    def __getitem__(self, key):
        port, slot = key
        return self.entries[port][slot]

    def __setitem__(self, key, entry):
        port, slot = key
        self.entries[port][slot] = entry

    def governing(self, port, slot):
        """The entry that decides egress (port, slot), and whether (port, slot) itself is ignored."""
        head = self.entries[port][0]
        if head.kind == STS12C:
            return "sts12c", head, slot != 0
        head = self.entries[port][slot % 4]
        if head.kind == STS3C_HEAD and slot % 4 == slot:
            return "sts3c", head, False
        if head.kind == STS3C_HEAD:
            return "sts3c", head, True
        return "own", self.entries[port][slot], False


class VtPage:
    """Entries indexed [(vt index, egress position)]."""

    def __init__(self):
        self.entries = {}

    def __getitem__(self, key):
        return self.entries.get(key, VtEntry())

    def __setitem__(self, key, entry):
        self.entries[key] = entry

    def set_words(self, capacity):
        """{word address: 32-bit word} of the words that hold at least one set entry, the other half 0 if unset."""
        per_position = words_per_position(capacity)
        addresses = {pos * per_position + index // 2 for index, pos in self.entries}
        return {address: self[(address % per_position * 2, address // per_position)].half()
                | self[(address % per_position * 2 + 1, address // per_position)].half() << 16
                for address in sorted(addresses)}

    def words(self, capacity, indices=None):
        """{word address: 32-bit word} covering every entry of the given VT indices."""
        indices = sorted(indices if indices is not None else {index for index, _ in self.entries})
        per_position = words_per_position(capacity)
        words = {}
        for index in indices:
            for pos in range(VT_POSITIONS):
                address = pos * per_position + index // 2
                low = self[(index & ~1, pos)].half()
                high = self[(index | 1, pos)].half() if (index | 1) < capacity else 0
                words[address] = low | high << 16
        return words


def check_page(page, capacity):
    """(result, 16p+s of the first failing entry) of the page check; entry 0 on a pass."""
    used = set()
    for port in range(PORTS):
        for slot in range(SLOTS):
            _, _, ignored = page.governing(port, slot)
            if ignored:
                continue
            entry = page[(port, slot)]
            code = CHECK_PASS
            if entry.kind > VT_GROOMED or (entry.kind == STS3C_HEAD and slot >= 4) or (entry.kind == STS12C and slot != 0):
                code = CHECK_ILLEGAL_TYPE
            elif entry.kind == STS3C_HEAD and entry.slot > 3:
                code = CHECK_HEAD_SLOT
            elif entry.kind in (STS1, VT_GROOMED) and entry.slot > 11:
                code = CHECK_SOURCE_SLOT
            elif entry.kind == VT_GROOMED and entry.index >= capacity:
                code = CHECK_INDEX_RANGE
            elif entry.kind == VT_GROOMED and entry.index in used:
                code = CHECK_INDEX_TWICE
            if code:
                return code, 16 * port + slot
            if entry.kind == VT_GROOMED:
                used.add(entry.index)
    return CHECK_PASS, 0


@dataclass(frozen=True)
class Source:
    """Ingress byte that an egress byte carries: port, slot, VT position (or the column class) and kind."""
    port: int
    slot: int
    pos: int
    kind: int


def resolve(page, vt_page, port, slot, column_class):
    """Source of egress (port, slot) in one column class (0: non-VT columns, 1 + pos: VT position pos), or None."""
    how, entry, _ = page.governing(port, slot)
    pos = column_class - 1
    if how == "sts12c":
        return Source(entry.port, slot, pos, KIND_STS12C)
    if how == "sts3c":
        return Source(entry.port, entry.slot + slot - slot % 4, pos, KIND_STS3C)
    if entry.kind == STS1:
        return Source(entry.port, entry.slot, pos, KIND_STS1)
    if entry.kind == VT_GROOMED and column_class == 0:
        return Source(entry.port, entry.slot, pos, KIND_VT_FIXED)
    if entry.kind == VT_GROOMED:
        vt = vt_page[(entry.index, pos)]
        return Source(vt.port, vt.slot, vt.source_position(), KIND_VT15) if vt.usable() else None
    return None


def source_table(page, vt_page):
    """{(port, slot, column class): Source or None} for every egress STS-1."""
    return {(port, slot, column_class): resolve(page, vt_page, port, slot, column_class)
            for port in range(PORTS) for slot in range(SLOTS) for column_class in range(CLASSES)}


def source_of(table, port, slot, column):
    """(port, slot, column) of the ingress byte that egress (port, slot, column) carries, or None."""
    found = vt_position(column)
    source = table[(port, slot, 0 if found is None else 1 + found[0])]
    if source is None:
        return None
    if found is None or source.kind != KIND_VT15:
        return source.port, source.slot, column
    return source.port, source.slot, vt_column(source.pos, found[1])


def egress_stream(table, ingress, lock_cycle, cycles):
    """Expected egress per cycle: (data bytes, row, spe, mfr) for each of 8 ports.

    ingress(n) gives the 8 ingress bytes of cycle n; the ingress stream holds position 0 in lock_cycle and
    advances one position a cycle. The switch is locked in lock_cycle and idle before it.
    """
    stream = []
    for cycle in range(cycles):
        if cycle < lock_cycle + LATENCY:
            stream.append(([0] * PORTS, 0, 0, 0))
            continue
        q = cycle - LATENCY - lock_cycle
        _, _, column, slot = split_position(q)
        data = []
        for port in range(PORTS):
            found = source_of(table, port, slot, column)
            if found is None:
                data.append(0)
                continue
            source_port, source_slot, source_column = found
            source_cycle = cycle - LATENCY - 12 * (column - source_column) - (slot - source_slot)
            data.append(ingress(source_cycle)[source_port])
        stream.append((data, *markers(q)))
    return stream


def sts_address(page_number, port, slot):
    return STS_PAGE_BASE[page_number] + 4 * (16 * port + slot)


def vt_address(page_number, word):
    return VT_PAGE_BASE[page_number] + 4 * word


def page_writes(page_number, page, vt_page, capacity):
    """(address, data) writes that load a standby page pair whose STS entries are all unequipped."""
    writes = [(sts_address(page_number, port, slot), page[(port, slot)].word())
              for port in range(PORTS) for slot in range(SLOTS) if page[(port, slot)].word()]
    indices = {page[(port, slot)].index for port in range(PORTS) for slot in range(SLOTS)
               if page[(port, slot)].kind == VT_GROOMED and page.governing(port, slot)[0] == "own"}
    writes += [(vt_address(page_number, word), data) for word, data in sorted(vt_page.words(capacity, indices).items())]
    return writes


class MapState:
    """Both pages of both maps and the active page, as the register map shows them."""

    def __init__(self, capacity, vt_words=None):
        self.capacity = capacity
        self.sts = [StsPage(), StsPage()]
        self.vt_words = [dict(words) for words in vt_words] if vt_words else [{}, {}]
        self.active = 0

    def core_reset(self):
        """Every STS entry unequipped, every word of both VT pages 0, page 0 active."""
        self.sts = [StsPage(), StsPage()]
        self.vt_words = [{}, {}]
        self.active = 0

    def write(self, address, data):
        """Apply a map write; False where the access rules refuse it (active page, unmapped STS entry)."""
        for number in range(2):
            if STS_PAGE_BASE[number] <= address < STS_PAGE_BASE[number] + 0x200:
                port, slot = divmod((address - STS_PAGE_BASE[number]) // 4, 16)
                if number == self.active or slot >= SLOTS:
                    return False
                self.sts[number][(port, slot)] = StsEntry.decode(data)
                return True
            if VT_PAGE_BASE[number] <= address < VT_PAGE_BASE[number] + 0x400:
                if number == self.active:
                    return False
                self.vt_words[number][(address - VT_PAGE_BASE[number]) // 4] = data & 0xFFFFFFFF
                return True
        raise ValueError(f"{address:#05x} is not a map address")

    def read_vt(self, number, word):
        return self.vt_words[number].get(word, 0)

    def swap(self):
        """Check the standby STS page and make the standby pages active if it passes; (result, entry)."""
        result, entry = check_page(self.sts[1 - self.active], self.capacity)
        if result == CHECK_PASS:
            self.active = 1 - self.active
        return result, entry

    def vt_page(self, number):
        """The entries of one VT page, decoded from its words."""
        page = VtPage()
        per_position = words_per_position(self.capacity)
        for word, data in self.vt_words[number].items():
            pos, pair = divmod(word, per_position)
            for half in range(2):
                index = 2 * pair + half
                if pos < VT_POSITIONS and index < self.capacity:
                    page[(index, pos)] = VtEntry.decode(data >> 16 * half & 0xFFFF)
        return page

    def source_table(self):
        return source_table(self.sts[self.active], self.vt_page(self.active))


def identification(capacity):
    return 0x4753 << 16 | 0x02 << 8 | capacity
