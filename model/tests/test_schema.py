import itertools
import unittest

import support  # noqa: F401
from trie import (Entry, SchemaError, build_schema, home_address, key_hash, lookup,
                  parse_schema)


def keys_by_hash_byte(prefix, wanted, position, taken):
    """First keys prefixN whose hash byte at position matches each wanted value, in order."""
    found = {}
    remaining = list(wanted)
    for number in itertools.count():
        if not remaining:
            break
        key = "%s%d" % (prefix, number)
        value = key_hash(key.encode())
        if value in taken:
            continue
        byte = value >> (8 * position) & 0xFF
        if byte in remaining:
            remaining.remove(byte)
            found.setdefault(byte, []).append(key)
            taken.add(value)
    return found


class EntryTest(unittest.TestCase):
    def test_field_layout(self):
        entry = Entry(valid=1, interior=1, parent=0x12, hash=0x7AB7A4, child=0x34,
                      column=0x56, last=0x78, maxdef=9, repeated=1)
        expected = (1 | 1 << 1 | 0x12 << 2 | 0x7AB7A4 << 10 | 0x34 << 34 | 0x56 << 42
                    | 0x78 << 50 | 9 << 58 | 1 << 62)
        self.assertEqual(entry.encode(), expected)
        self.assertEqual(Entry.decode(expected), entry)
        self.assertLess(expected, 1 << 63)


class LoaderTest(unittest.TestCase):
    schema_tree = {"a": "leaf",
                   "o": {"x": "leaf", "y": ["leaf"]},
                   "r": [{"p": "leaf", "q": {"z": "leaf"}}],
                   "b": "leaf"}

    def test_numbering_and_levels(self):
        schema = build_schema(self.schema_tree)
        by_path = {node.path(): node for node in schema.nodes}
        # path: (interior, repeated, first, last, maxdef)
        expected = {"a": (False, False, 0, 0, 1),
                    "o": (True, False, 1, 2, 1),
                    "o.x": (False, False, 1, 1, 2),
                    "o.y": (False, True, 2, 2, 2),
                    "r": (True, True, 3, 4, 1),
                    "r.p": (False, False, 3, 3, 3),
                    "r.q": (True, False, 4, 4, 3),
                    "r.q.z": (False, False, 4, 4, 4),
                    "b": (False, False, 5, 5, 1)}
        self.assertEqual(set(by_path), set(expected))
        for path, fields in expected.items():
            node = by_path[path]
            self.assertEqual((node.interior, node.repeated, node.first_leaf, node.last_leaf,
                              node.maxdef), fields, path)
        self.assertEqual(schema.last_leaf, 5)

    def test_image_matches_tree(self):
        schema = build_schema(self.schema_tree)
        numbers = [node.number for node in schema.nodes]
        self.assertEqual(len(set(numbers)), len(numbers))
        self.assertTrue(all(1 <= number <= 255 for number in numbers))
        self.assertEqual(sum(word & 1 for word in schema.image), len(schema.nodes))
        for node in schema.nodes:
            entry = Entry.decode(schema.image[node.address])
            self.assertEqual(entry.parent, node.parent.number)
            self.assertEqual(entry.child, node.number)
            self.assertEqual(entry.hash, key_hash(node.key))
            self.assertEqual(entry.column, node.first_leaf)
            self.assertEqual(entry.last, node.last_leaf)
            address, reads = lookup(schema.image, node.parent.number, entry.hash, schema.hash_sel)
            self.assertEqual(address, node.address)
            self.assertLessEqual(reads, 8)
        self.assertEqual(schema.config_word(), schema.hash_sel | 1 << 8 | 5 << 16)

    def test_same_key_under_two_parents(self):
        schema = build_schema({"a": "leaf", "o": {"a": "leaf"}})
        self.assertEqual([node.path() for node in schema.leaves], ["a", "o.a"])

    def test_refused_schemas(self):
        chain = "leaf"
        for depth in range(8):
            chain = [{"k%d" % depth: chain}]
        cases = {
            "not an object": '["leaf"]',
            "empty object": '{"a": {}}',
            "empty repeated object": '{"a": [{}]}',
            "unknown value": '{"a": "int"}',
            "two-element list": '{"a": ["leaf", "leaf"]}',
            "duplicate key": '{"a": "leaf", "a": "leaf"}',
            "key outside latin-1": '{"\\u0100": "leaf"}',
            "not JSON": '{"a": leaf}',
        }
        for name, text in cases.items():
            with self.assertRaises(SchemaError, msg=name):
                parse_schema(text)
        # a leaf at depth 9 under 8 repeated nodes would need level 17
        with self.assertRaises(SchemaError):
            build_schema({"top": chain})

    def test_keyed_node_limit(self):
        flat = {"k%d" % number: "leaf" for number in range(256)}
        with self.assertRaisesRegex(SchemaError, "256 keyed nodes"):
            build_schema(flat)

    def test_sibling_hash_collision(self):
        seen = {}
        for number in itertools.count():
            key = "c%d" % number
            value = key_hash(key.encode())
            if value in seen:
                break
            seen[value] = key
        pair = {seen[value]: "leaf", key: "leaf"}
        with self.assertRaisesRegex(SchemaError, "share one hash"):
            build_schema(pair)
        # under different parents the two keys are told apart
        build_schema({"o": {seen[value]: "leaf"}, key: "leaf"})


class PlacementTest(unittest.TestCase):
    def test_full_trie_with_longest_chain(self):
        # 255 top-level keys: eight on home 0x00 under hash byte 0, and one
        # on each of 0x08 to 0xFE, so the trie is full but for 0xFF and the
        # eighth key of the chain is read at 0x07 after eight probes.
        taken = set()
        chain = keys_by_hash_byte("h", [0] * 8, 0, taken)[0]
        single = keys_by_hash_byte("s", list(range(8, 255)), 0, taken)
        keys = chain + [single[byte][0] for byte in range(8, 255)]
        schema = build_schema({key: "leaf" for key in keys})
        self.assertEqual(schema.hash_sel, 0)
        self.assertEqual(sum(word & 1 for word in schema.image), 255)
        self.assertEqual(schema.image[0xFF] & 1, 0)
        reads = sorted(lookup(schema.image, 0, key_hash(key.encode()), 0)[1] for key in chain)
        self.assertEqual(reads, [1, 2, 3, 4, 5, 6, 7, 8])
        for key in keys[8:]:
            address, count = lookup(schema.image, 0, key_hash(key.encode()), 0)
            self.assertEqual((address, count), (key_hash(key.encode()) & 0xFF, 1))

    def test_nine_on_one_home_is_refused(self):
        # nine keys share a home under each of the three hash bytes
        taken = set()
        keys = []
        for position in range(3):
            keys += keys_by_hash_byte("n%d_" % position, [0x40] * 9, position, taken)[0x40]
        with self.assertRaisesRegex(SchemaError, "no placement"):
            build_schema({key: "leaf" for key in keys})

    def test_nested_groups_go_home(self):
        tree = {"g%d" % group: {"f%d_%d" % (group, field): "leaf" for field in range(12)}
                for group in range(8)}
        schema = build_schema(tree)
        self.assertEqual(len(schema.nodes), 104)
        away = [node for node in schema.nodes
                if node.address != home_address(node.hash, node.parent.number, schema.hash_sel)]
        self.assertLessEqual(len(away), 10)


if __name__ == "__main__":
    unittest.main()
