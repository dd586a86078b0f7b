from collections import OrderedDict
from dataclasses import dataclass

from trie import Entry, KeyHasher, lookup

BEAT_BYTES = 16
MAX_DEPTH = 15
ABORTED = 15
WHITE_SPACE = b" \t\r\n"

# Brackets, colons and quotes end a number or literal as well, so that the
# structure is found the same way inside and outside values. This only
# changes tokens for input that breaks the JSON grammar.
SCALAR_END = b" \t\r\n,:{}[]\""


@dataclass(frozen=True)
class Token:
    leaf: int
    rep: int
    defn: int
    length: int
    last: int
    chunk: int

    @property
    def bank(self):
        return self.leaf & 7

    @property
    def column(self):
        return self.leaf >> 3


@dataclass(frozen=True)
class Event:
    name: str       # malformed, deep or skip


@dataclass(frozen=True)
class Lookup:
    parent: int
    hash: int
    address: "int | None"
    reads: int      # trie reads, 0 on a cache hit


class LookupCache:
    # Eight (parent, hash) results, unknown keys included. Replacement is
    # FIFO by default: a hit does not refresh the entry. The RTL may choose
    # differently, so read counts from this model are advisory.
    def __init__(self, size=8, policy="fifo"):
        if policy not in ("fifo", "lru"):
            raise ValueError("cache policy must be fifo or lru")
        self.size = size
        self.policy = policy
        self.entries = OrderedDict()

    def get(self, tag):
        if tag not in self.entries:
            return False, None
        if self.policy == "lru":
            self.entries.move_to_end(tag)
        return True, self.entries[tag]

    def put(self, tag, address):
        if len(self.entries) >= self.size:
            self.entries.popitem(last=False)
        self.entries[tag] = address

    def clear(self):
        self.entries.clear()


class Frame:
    def __init__(self, kind, skipped, entry=None, ctx=0, defn=0, first=0, last=-1,
                 number=0, rep_depth=0):
        self.kind = kind                # object or array
        self.skipped = skipped
        self.entry = entry              # node of the object or array, None for the root
        self.ctx = ctx                  # object context, or the array's parent context
        self.defn = defn                # definition level of the object holding the key
        self.first = first
        self.last = last
        self.number = number            # parent number for keys in this object
        self.rep_depth = rep_depth
        self.expect = "key" if kind == "object" else "value"
        self.target = None              # entry of the key just read, None to skip
        self.count = 0                  # array elements seen
        self.accepted = 0               # array elements not skipped


class Value:
    def __init__(self, leaf, rep, defn):
        self.leaf = leaf
        self.rep = rep
        self.defn = defn
        self.pending = bytearray()


def beat_keep_ok(keep, last):
    count = bin(keep & 0xFFFF).count("1")
    if keep != (1 << count) - 1:
        return False
    return last or count == BEAT_BYTES


class Lane:
    def __init__(self, image, hash_sel, last_leaf, chunk_bytes=8, cache_policy="fifo"):
        if not 4 <= chunk_bytes <= 8:
            raise ValueError("chunk_bytes must be 4 to 8")
        self.image = list(image)
        self.hash_sel = hash_sel
        self.last_leaf = last_leaf
        self.chunk_bytes = chunk_bytes
        self.cache = LookupCache(policy=cache_policy)
        self.output = []
        self.lookups = []
        self.written = [False] * 256
        self._reset_document()

    def write_entry(self, address, word):
        self.image[address] = word
        self.cache.clear()

    def _reset_document(self):
        self.stack = []
        self.discard = False
        self.mode = None                # None, key, string or scalar
        self.escape = False
        self.hasher = None
        self.value = None

    # INPUT

    def push_beat(self, data, keep, last):
        # No byte of a beat that breaks the tkeep rule is parsed.
        if self.discard:
            pass
        elif not beat_keep_ok(keep, last):
            self._fail("malformed")
        else:
            count = bin(keep & 0xFFFF).count("1")
            for byte in data[:count]:
                if self.discard:
                    break
                self._byte(byte)
        if last:
            if not self.discard and (self.stack or self.mode is not None):
                self._fail("malformed")
            self._reset_document()

    def push_document(self, document):
        for data, keep, last in document_beats(document):
            self.push_beat(data, keep, last)

    # OUTPUT

    def _emit(self, leaf, rep, defn, length, last, chunk=b""):
        self.output.append(Token(leaf, rep, defn, length, last, int.from_bytes(chunk, "little")))

    def _event(self, name):
        self.output.append(Event(name))

    def _skip(self):
        self._event("skip")

    def tokens(self):
        return [item for item in self.output if isinstance(item, Token)]

    # BYTES

    def _byte(self, byte):
        if self.mode in ("key", "string"):
            self._string_byte(byte)
            return
        if self.mode == "scalar":
            if byte not in SCALAR_END:
                self._value_byte(byte)
                return
            self._end_value()
        if byte in WHITE_SPACE:
            return
        if not self.stack:
            if byte == ord("{"):
                self._open_record()
            else:
                self._fail("malformed")
            return
        top = self.stack[-1]
        if byte in b"{[":
            self._open(top, "object" if byte == ord("{") else "array")
        elif byte in b"}]":
            self._close(top, "object" if byte == ord("}") else "array")
        elif byte == ord('"'):
            if top.kind == "object" and top.expect in ("key", "comma"):
                self.mode = "key"
                self.hasher = KeyHasher()
            else:
                self._begin_value(top, "string")
                self.mode = "string"
            self.escape = False
        elif byte == ord(":"):
            if top.kind == "object" and top.expect == "colon":
                top.expect = "value"
        elif byte == ord(","):
            top.expect = "key" if top.kind == "object" else "value"
        else:
            self._begin_value(top, "scalar")
            self.mode = "scalar"
            self._value_byte(byte)

    def _string_byte(self, byte):
        if self.escape:
            self.escape = False
        elif byte == ord("\\"):
            self.escape = True
        elif byte == ord('"'):
            if self.mode == "key":
                self._end_key()
            else:
                self._end_value()
            return
        if self.mode == "key":
            self.hasher.push(byte)
        else:
            self._value_byte(byte)

    # KEYS

    def _end_key(self):
        self.mode = None
        top = self.stack[-1]
        top.expect = "colon"
        top.target = None
        if top.skipped:
            return
        hash_value = self.hasher.result()
        address = self._lookup(top.number, hash_value)
        if address is None:
            self._skip()
            return
        entry = Entry.decode(self.image[address])
        if self.written[entry.column]:
            self._skip()
            return
        top.target = entry

    def _lookup(self, parent, hash_value):
        tag = (parent, hash_value)
        hit, address = self.cache.get(tag)
        if hit:
            self.lookups.append(Lookup(parent, hash_value, address, 0))
            return address
        address, reads = lookup(self.image, parent, hash_value, self.hash_sel)
        self.cache.put(tag, address)
        self.lookups.append(Lookup(parent, hash_value, address, reads))
        return address

    # VALUES

    def _place(self, top, kind):
        """Decide what a value of this kind becomes in the open container.

        Returns ("value", leaf, rep, def), ("object", entry, ctx),
        ("array", entry), ("skip",) with a status pulse, or ("ignore",).
        """
        if top.skipped:
            return ("ignore",)
        if top.kind == "object":
            entry = top.target if top.expect == "value" else None
            top.expect = "comma"
            top.target = None
            if entry is None:
                return ("ignore",)
            if not entry.interior:
                # A plain value of a repeated leaf outside an array is taken
                # as a single element.
                if kind in ("string", "scalar"):
                    return ("value", entry.column, top.ctx, entry.maxdef)
                # An array of a plain leaf keeps its first element, as for
                # an interior node. An object given for any leaf is skipped,
                # because it has no keys to match.
                if kind == "array":
                    return ("array", entry)
                return ("skip",)
            if kind == "object":
                return ("object", entry, top.ctx)
            if kind == "array":
                return ("array", entry)
            return ("skip",)

        entry = top.entry
        index = top.count
        top.count += 1
        if index > 0 and not entry.repeated:
            return ("skip",)
        if kind == "array" or (kind == "object") != bool(entry.interior):
            return ("skip",)

        # The first element that is not skipped takes the parent context,
        # even after skipped elements, so that every record still starts
        # each leaf at repetition level 0.
        ctx = top.ctx if top.accepted == 0 else top.rep_depth
        top.accepted += 1
        if kind == "object":
            return ("object", entry, ctx)
        return ("value", entry.column, ctx, entry.maxdef)

    # Skips are pulsed at the key for an unknown or duplicate key, and at
    # the first byte of the value or element otherwise.
    def _begin_value(self, top, kind):
        placement = self._place(top, kind)
        if placement[0] == "skip":
            self._skip()
        if placement[0] == "value":
            _, leaf, rep, defn = placement
            self.value = Value(leaf, rep, defn)
            self.written[leaf] = True
        else:
            self.value = None

    def _value_byte(self, byte):
        value = self.value
        if value is None:
            return
        # A full chunk is held until the next byte, because only then is
        # it known not to be the last.
        if len(value.pending) == self.chunk_bytes:
            self._emit(value.leaf, value.rep, value.defn, self.chunk_bytes, 0, bytes(value.pending))
            value.pending.clear()
        value.pending.append(byte)

    def _end_value(self):
        self.mode = None
        value = self.value
        self.value = None
        if value is None:
            return
        self._emit(value.leaf, value.rep, value.defn, len(value.pending), 1, bytes(value.pending))

    # CONTAINERS

    def _open_record(self):
        for leaf in range(0, self.last_leaf + 1):
            self.written[leaf] = False
        self.stack.append(Frame("object", False, None, 0, 0, 0, self.last_leaf, 0, 0))

    # Depth and bracket matching are checked inside skipped input too, and
    # a container that is too deep raises the error without a skip pulse.
    def _open(self, top, kind):
        if len(self.stack) + 1 > MAX_DEPTH:
            self._fail("deep")
            return
        placement = self._place(top, kind)
        if placement[0] == "skip":
            self._skip()
        if placement[0] == "object":
            _, entry, ctx = placement
            rep_depth = top.rep_depth if top.kind == "array" else top.rep_depth + entry.repeated
            for leaf in range(entry.column, entry.last + 1):
                self.written[leaf] = False
            self.stack.append(Frame("object", False, entry, ctx, entry.maxdef,
                                    entry.column, entry.last, entry.child, rep_depth))
        elif placement[0] == "array":
            _, entry = placement
            self.stack.append(Frame("array", False, entry, top.ctx, top.defn,
                                    entry.column, entry.last, entry.child,
                                    top.rep_depth + entry.repeated))
        else:
            self.stack.append(Frame(kind, True))

    def _close(self, top, kind):
        if top.kind != kind:
            self._fail("malformed")
            return
        self._pop()

    def _pop(self):
        frame = self.stack.pop()
        if self.stack:
            self.stack[-1].expect = "comma"
        if frame.skipped:
            return
        if frame.kind == "object":
            for leaf in range(frame.first, frame.last + 1):
                if not self.written[leaf]:
                    self._emit(leaf, frame.ctx, frame.defn, 0, 1)
                    self.written[leaf] = True
        elif frame.count == 0:
            # The empty array's nulls also set the written bits, so that a
            # repeat of the key in the same object is caught as a duplicate.
            for leaf in range(frame.first, frame.last + 1):
                self._emit(leaf, frame.ctx, frame.defn, 0, 1)
                self.written[leaf] = True

    # ERRORS

    # The aborted token keeps the levels of its value. The leaf's written
    # bit is already set, so the unwind gives that leaf no null as well.
    def _fail(self, name):
        if self.mode in ("string", "scalar") and self.value is not None:
            value = self.value
            self._emit(value.leaf, value.rep, value.defn, ABORTED, 1)
        self.value = None
        self.mode = None
        while self.stack:
            self._pop()
        self._event(name)
        self.discard = True


def document_beats(document):
    """Pack one document into beats: full tkeep except on the tlast beat."""
    beats = []
    for offset in range(0, len(document), BEAT_BYTES):
        piece = document[offset:offset + BEAT_BYTES]
        beats.append([piece.ljust(BEAT_BYTES, b"\0"), (1 << len(piece)) - 1, False])
    if not beats:
        beats.append([bytes(BEAT_BYTES), 0, False])
    beats[-1][2] = True
    return [tuple(beat) for beat in beats]
