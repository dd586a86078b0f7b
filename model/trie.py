import json
import random
from dataclasses import dataclass, field

TRIE_SIZE = 256
PROBE_LIMIT = 8
MAX_KEYED_NODES = 255
MAX_LEVEL = 15


class SchemaError(Exception):
    pass


# KEY HASH

def rotate_left24(value, amount):
    amount %= 24
    return ((value << amount) | (value >> (24 - amount))) & 0xFFFFFF


def bit_reverse8(byte):
    result = 0
    for bit in range(8):
        if byte >> bit & 1:
            result |= 1 << (7 - bit)
    return result


def byte_code(byte):
    nibble_swap = ((byte & 0xF) << 4) | (byte >> 4)
    return (byte << 16) | (bit_reverse8(byte) << 8) | nibble_swap


_ROTATED_CODES = [[rotate_left24(byte_code(byte), amount) for amount in range(24)]
                  for byte in range(256)]


class KeyHasher:
    def __init__(self):
        self.value = 0
        self.length = 0

    def push(self, byte):
        self.value ^= _ROTATED_CODES[byte][7 * self.length % 24]
        self.length += 1

    def result(self):
        return self.value ^ ((self.length & 0xFF) << 8)


def key_hash(key):
    hasher = KeyHasher()
    for byte in key:
        hasher.push(byte)
    return hasher.result()


def home_address(hash_value, parent, hash_sel):
    swapped = ((parent & 0xF) << 4) | (parent >> 4)
    return ((hash_value >> (8 * hash_sel)) & 0xFF) ^ swapped


# TRIE ENTRY

@dataclass
class Entry:
    valid: int = 0
    interior: int = 0
    parent: int = 0
    hash: int = 0
    child: int = 0
    column: int = 0
    last: int = 0
    maxdef: int = 0
    repeated: int = 0

    def encode(self):
        return (self.valid & 1
                | (self.interior & 1) << 1
                | (self.parent & 0xFF) << 2
                | (self.hash & 0xFFFFFF) << 10
                | (self.child & 0xFF) << 34
                | (self.column & 0xFF) << 42
                | (self.last & 0xFF) << 50
                | (self.maxdef & 0xF) << 58
                | (self.repeated & 1) << 62)

    @classmethod
    def decode(cls, word):
        return cls(valid=word & 1,
                   interior=word >> 1 & 1,
                   parent=word >> 2 & 0xFF,
                   hash=word >> 10 & 0xFFFFFF,
                   child=word >> 34 & 0xFF,
                   column=word >> 42 & 0xFF,
                   last=word >> 50 & 0xFF,
                   maxdef=word >> 58 & 0xF,
                   repeated=word >> 62 & 1)


def lookup(image, parent, hash_value, hash_sel):
    """Probe the trie image as the lane does.

    Returns (address or None, reads).
    """
    home = home_address(hash_value, parent, hash_sel)
    for probe in range(PROBE_LIMIT):
        address = (home + probe) % TRIE_SIZE
        entry = Entry.decode(image[address])
        if not entry.valid:
            return None, probe + 1
        if entry.parent == parent and entry.hash == hash_value:
            return address, probe + 1
    return None, PROBE_LIMIT


# SCHEMA TREE

@dataclass(eq=False)
class Node:
    key: bytes
    parent: "Node | None"
    interior: bool
    repeated: bool
    depth: int
    children: list = field(default_factory=list)
    first_leaf: int = 0
    last_leaf: int = 0
    maxdef: int = 0
    number: int = 0
    hash: int = 0
    address: int = -1

    def path(self):
        names = []
        node = self
        while node is not None and node.depth > 0:
            names.append(node.key.decode("latin-1"))
            node = node.parent
        return ".".join(reversed(names))


class Pairs(list):
    pass


def _pairs(pairs):
    keys = [key for key, _ in pairs]
    if len(keys) != len(set(keys)):
        raise SchemaError("duplicate key in schema object: %r" % keys)
    return Pairs(pairs)


def _as_pairs(value):
    if isinstance(value, Pairs):
        return value
    if isinstance(value, dict):
        return Pairs(value.items())
    return None


def _value_kind(value):
    if value == "leaf":
        return False, False, None
    pairs = _as_pairs(value)
    if pairs is not None:
        return True, False, pairs
    if isinstance(value, list) and len(value) == 1:
        if value[0] == "leaf":
            return False, True, None
        pairs = _as_pairs(value[0])
        if pairs is not None:
            return True, True, pairs
    raise SchemaError("unsupported schema value %r" % (value,))


def _key_bytes(key):
    # Keys are compared with the raw bytes between the document's quotes,
    # so a schema key is taken as latin-1 text with no unescaping beyond
    # what the JSON reader of the schema file already did.
    try:
        return key.encode("latin-1")
    except UnicodeEncodeError:
        raise SchemaError("schema key %r is not latin-1" % key) from None


class Schema:
    def __init__(self, root, nodes, leaves):
        self.root = root
        self.nodes = nodes          # keyed nodes, depth first
        self.leaves = leaves        # leaf nodes by leaf number
        self.hash_sel = 0
        self.image = [0] * TRIE_SIZE

    @property
    def last_leaf(self):
        return len(self.leaves) - 1

    def config_word(self, ingest_enable=1):
        return (self.hash_sel & 3) | (ingest_enable & 1) << 8 | (self.last_leaf & 0xFF) << 16

    def entry(self, node):
        # A leaf's last leaf is its own, so the range of any entry is valid.
        return Entry(valid=1,
                     interior=int(node.interior),
                     parent=node.parent.number,
                     hash=node.hash,
                     child=node.number,
                     column=node.first_leaf,
                     last=node.last_leaf,
                     maxdef=node.maxdef,
                     repeated=int(node.repeated))


def parse_schema(text):
    try:
        tree = json.loads(text, object_pairs_hook=_pairs)
    except json.JSONDecodeError as error:
        raise SchemaError("schema is not JSON: %s" % error) from None
    return build_schema(tree)


def build_schema(tree):
    tree = _as_pairs(tree)
    if tree is None:
        raise SchemaError("schema must be a JSON object")
    root = Node(key=b"", parent=None, interior=True, repeated=False, depth=0)
    nodes = []
    leaves = []

    def walk(parent, pairs, repeated_above):
        if not pairs:
            raise SchemaError("object %r has no leaf" % (parent.path() or "<root>"))
        first = len(leaves)
        for key, value in pairs:
            interior, repeated, inner = _value_kind(value)
            node = Node(key=_key_bytes(key), parent=parent, interior=interior,
                        repeated=repeated, depth=parent.depth + 1)
            node.hash = key_hash(node.key)
            # A repeated node counts in the levels of the nodes below it,
            # not in its own, so a null is always below the leaf's own level.
            node.maxdef = node.depth + repeated_above
            if node.maxdef > MAX_LEVEL:
                raise SchemaError("definition level of %s is %d, above %d"
                                  % (node.path(), node.maxdef, MAX_LEVEL))
            parent.children.append(node)
            nodes.append(node)
            if interior:
                walk(node, inner, repeated_above + int(repeated))
            else:
                node.first_leaf = node.last_leaf = len(leaves)
                leaves.append(node)
        parent.first_leaf = first
        parent.last_leaf = len(leaves) - 1

    walk(root, tree, 0)
    if len(nodes) > MAX_KEYED_NODES:
        raise SchemaError("schema has %d keyed nodes, limit %d" % (len(nodes), MAX_KEYED_NODES))

    for node in [root] + nodes:
        hashes = [child.hash for child in node.children]
        if len(hashes) != len(set(hashes)):
            raise SchemaError("two keys under %r share one hash" % (node.path() or "<root>"))

    schema = Schema(root, nodes, leaves)
    place_schema(schema)
    return schema


# PLACEMENT

def _probe_cost(occupied, homes):
    """Total extra reads of inserting homes by linear probing, or None if the table is full."""
    taken = set()
    cost = 0
    for home in homes:
        distance = 0
        while occupied[(home + distance) % TRIE_SIZE] or (home + distance) % TRIE_SIZE in taken:
            distance += 1
            if distance >= TRIE_SIZE:
                return None
        taken.add((home + distance) % TRIE_SIZE)
        cost += distance
    return cost


def _robin_hood(items):
    """Place (node, home) pairs, richest entry yields. Returns {address: node}."""
    table = {}
    for node, home in items:
        distance = 0
        carried = (node, home)
        while True:
            address = (carried[1] + distance) % TRIE_SIZE
            if address not in table:
                table[address] = carried
                break
            resident = table[address]
            resident_distance = (address - resident[1]) % TRIE_SIZE
            if resident_distance < distance:
                table[address] = carried
                carried = resident
                distance = resident_distance
            distance += 1
    return {address: pair[0] for address, pair in table.items()}


def _try_placement(schema, hash_sel, rng):
    groups = [schema.root] + [node for node in schema.nodes if node.interior]
    inner = groups[1:]
    if rng is None:
        inner.sort(key=lambda node: -len(node.children))
    else:
        rng.shuffle(inner)
        inner.sort(key=lambda node: -len(node.children) + rng.random() * 2)
    occupied = [False] * TRIE_SIZE
    free_numbers = list(range(1, MAX_KEYED_NODES + 1))
    numbers = {schema.root: 0}
    homes = {}

    def commit(group, number):
        numbers[group] = number
        group_homes = [home_address(child.hash, number, hash_sel) for child in group.children]
        taken = set()
        for child, home in zip(group.children, group_homes):
            homes[child] = home
            distance = 0
            while occupied[(home + distance) % TRIE_SIZE] or (home + distance) % TRIE_SIZE in taken:
                distance += 1
            taken.add((home + distance) % TRIE_SIZE)
        for address in taken:
            occupied[address] = True

    commit(schema.root, 0)
    for group in inner:
        best = None
        candidates = list(free_numbers)
        if rng is not None:
            rng.shuffle(candidates)
        for number in candidates:
            group_homes = [home_address(child.hash, number, hash_sel) for child in group.children]
            cost = _probe_cost(occupied, group_homes)
            if cost is not None and (best is None or cost < best[0]):
                best = (cost, number)
                if cost == 0:
                    break
        if best is None:
            return None
        free_numbers.remove(best[1])
        commit(group, best[1])

    for node in schema.nodes:
        if not node.interior:
            numbers[node] = free_numbers.pop(0)

    order = [child for group in [schema.root] + inner for child in group.children]
    table = _robin_hood([(node, homes[node]) for node in order])
    worst = max((address - homes[node]) % TRIE_SIZE for address, node in table.items())
    if worst >= PROBE_LIMIT:
        return None
    total = sum((address - homes[node]) % TRIE_SIZE for address, node in table.items())
    away = sum(1 for address, node in table.items() if address != homes[node])
    return (total, away, worst), numbers, table


def place_schema(schema, attempts=24):
    # Node numbers and the hash byte are chosen to minimise the extra trie
    # reads (the sum of displacements), which is what stalls the lane.
    best = None
    for hash_sel in range(3):
        for attempt in range(attempts):
            rng = None if attempt == 0 else random.Random(hash_sel * 1000 + attempt)
            result = _try_placement(schema, hash_sel, rng)
            if result is None:
                continue
            score = result[0] + (hash_sel,)
            if best is None or score < best[0]:
                best = (score, hash_sel, result[1], result[2])
            break
    if best is None:
        raise SchemaError("no placement keeps every entry within %d probes" % PROBE_LIMIT)

    _, hash_sel, numbers, table = best
    schema.hash_sel = hash_sel
    for node, number in numbers.items():
        node.number = number
    schema.image = [0] * TRIE_SIZE
    for address, node in table.items():
        node.address = address
        schema.image[address] = schema.entry(node).encode()

    for node in schema.nodes:
        address, reads = lookup(schema.image, node.parent.number, node.hash, hash_sel)
        if address != node.address or reads > PROBE_LIMIT:
            raise SchemaError("placed entry %s is not found by lookup" % node.path())
    return schema
