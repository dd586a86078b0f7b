from dataclasses import dataclass, field

COLUMNS = 32
SLOTS = 8


def level_entry(lane, token):
    return ((lane & 7) << 13 | (token.last & 1) << 12 | (token.length & 0xF) << 8
            | (token.rep & 0xF) << 4 | (token.defn & 0xF))


@dataclass
class Page:
    bank: int
    column: int
    sequence: int
    flush: bool
    levels: list
    values: list

    def words(self):
        header = (self.column & 0x1F | (self.bank & 7) << 5 | len(self.levels) << 8
                  | int(self.flush) << 12 | (self.sequence & 0xFFFF) << 16)
        low = 0
        high = 0
        for slot, entry in enumerate(self.levels):
            if slot < 4:
                low |= entry << (16 * slot)
            else:
                high |= entry << (16 * (slot - 4))
        return [header, low, high] + list(self.values)


@dataclass
class Column:
    sequence: int = 0
    levels: list = field(default_factory=list)
    values: list = field(default_factory=list)


class Bank:
    def __init__(self, bank):
        self.bank = bank
        self.columns = [Column() for _ in range(COLUMNS)]
        self.pages = []                 # closed pages in drain order

    def append(self, lane, token):
        if token.bank != self.bank:
            raise ValueError("token for leaf %d reached bank %d" % (token.leaf, self.bank))
        column = self.columns[token.column]
        column.levels.append(level_entry(lane, token))
        column.values.append(token.chunk)
        if len(column.levels) == SLOTS:
            self._close(token.column, False)

    def flush(self):
        for number in range(COLUMNS):
            if self.columns[number].levels:
                self._close(number, True)

    def _close(self, number, flush):
        column = self.columns[number]
        self.pages.append(Page(self.bank, number, column.sequence, flush,
                               column.levels, column.values))
        column.levels = []
        column.values = []
        column.sequence = (column.sequence + 1) % 65536

    def words(self):
        """Egress words as (data, tlast)."""
        stream = []
        for page in self.pages:
            words = page.words()
            for index, word in enumerate(words):
                stream.append((word, int(index == len(words) - 1)))
        return stream


def decode_pages(stream):
    """Split an egress word stream back into pages.

    Returns a list of dicts with the header fields and the slots as
    (lane, last, length, rep, def, value). Raises ValueError on a stream
    that does not follow the page format.
    """
    pages = []
    index = 0
    while index < len(stream):
        header = stream[index][0]
        count = header >> 8 & 0xF
        if not 1 <= count <= SLOTS or header & 0xFFFFFFFF0000E000:
            raise ValueError("bad page header %016x" % header)
        end = index + 3 + count
        if end > len(stream):
            raise ValueError("page at word %d is cut short" % index)
        tlasts = [last for _, last in stream[index:end]]
        if tlasts != [0] * (2 + count) + [1]:
            raise ValueError("tlast misplaced in page at word %d" % index)
        levels = stream[index + 1][0] | stream[index + 2][0] << 64
        slots = []
        for slot in range(count):
            entry = levels >> (16 * slot) & 0xFFFF
            slots.append((entry >> 13, entry >> 12 & 1, entry >> 8 & 0xF,
                          entry >> 4 & 0xF, entry & 0xF, stream[index + 3 + slot][0]))
        if levels >> (16 * count):
            raise ValueError("unused level entries not zero in page at word %d" % index)
        pages.append({"column": header & 0x1F, "bank": header >> 5 & 7, "count": count,
                      "flush": header >> 12 & 1, "sequence": header >> 16 & 0xFFFF,
                      "slots": slots})
        index = end
    return pages
