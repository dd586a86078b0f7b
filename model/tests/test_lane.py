import random
import unittest

from support import (DEEP, MALFORMED, SKIP, aborted_token, beat, make_lane, null_token,
                     run_beats, run_documents, value_token)
from lane import Token
from trie import build_schema, home_address

V = value_token
N = null_token
A = aborted_token

AB = {"a": "leaf", "b": "leaf"}               # a 0, b 1, maxdef 1
MN = {"m": "leaf", "n": "leaf"}               # m 0, n 1, maxdef 1
T = {"t": ["leaf"]}                           # t 0, maxdef 1, repetition depth 1
R = {"r": [{"p": "leaf", "q": "leaf"}]}       # p 0, q 1, maxdef 3; r maxdef 1
O = {"o": {"x": "leaf"}, "b": "leaf"}         # x 0 maxdef 2, b 1 maxdef 1; o maxdef 1


def output(schema, *documents, chunk_bytes=8):
    return run_documents(schema, list(documents), chunk_bytes).output


class RecordTest(unittest.TestCase):
    def test_nested_key(self):
        schema = build_schema({"a": {"b7": "leaf"}})
        lane = run_documents(schema, [b'{"a":{"b7":12}}\n{"a":{"b7":12}}\n'])
        self.assertEqual(lane.output, [V(0, 0, 2, b"12"), V(0, 0, 2, b"12")])
        cold = []
        for node in schema.nodes:
            home = home_address(node.hash, node.parent.number, schema.hash_sel)
            cold.append((node.address - home) % 256 + 1)
        self.assertEqual([item.reads for item in lane.lookups], cold + [0, 0])

    def test_missing_fields_keep_columns_aligned(self):
        self.assertEqual(output(AB, b'{"a":1,"b":2}\n{"a":3}\n{"a":4,"b":5}'),
                         [V(0, 0, 1, b"1"), V(1, 0, 1, b"2"),
                          V(0, 0, 1, b"3"), N(1, 0, 0),
                          V(0, 0, 1, b"4"), V(1, 0, 1, b"5")])

    def test_records_back_to_back(self):
        self.assertEqual(output(AB, b'{"b":true}{"a":null}'),
                         [V(1, 0, 1, b"true"), N(0, 0, 0), V(0, 0, 1, b"null"), N(1, 0, 0)])

    def test_white_space_between_records(self):
        self.assertEqual(output(MN, b' \t\r\n{ "m" : 1 }\r\n'), [V(0, 0, 1, b"1"), N(1, 0, 0)])

    def test_empty_string(self):
        self.assertEqual(output(AB, b'{"a":""}'), [Token(0, 0, 1, 0, 1, 0), N(1, 0, 0)])

    def test_raw_bytes_and_escapes(self):
        self.assertEqual(output(MN, b'{"m":"a\\"b\\\\","n":-1.5e3}'),
                         [V(0, 0, 1, b'a\\"b\\\\'), V(1, 0, 1, b"-1.5e3")])
        self.assertEqual(output(MN, b'{"m":"}]{[:,"}'), [V(0, 0, 1, b"}]{[:,"), N(1, 0, 0)])

    def test_escaped_quote_across_beats(self):
        # the backslash is byte 15 of the first beat and the quote byte 0 of the next
        document = b'{"m":"' + b"x" * 9 + b'\\"y"}'
        self.assertEqual(document[15:17], b'\\"')
        self.assertEqual(output(MN, document),
                         [V(0, 0, 1, b"xxxxxxxx", 0), V(0, 0, 1, b'x\\"y'), N(1, 0, 0)])


class ChunkTest(unittest.TestCase):
    def test_long_string(self):
        document = b'{"m":"abcdefghijklmnopqrs"}'
        self.assertEqual(output(MN, document),
                         [V(0, 0, 1, b"abcdefgh", 0), V(0, 0, 1, b"ijklmnop", 0),
                          V(0, 0, 1, b"qrs"), N(1, 0, 0)])
        self.assertEqual(output(MN, document, chunk_bytes=4),
                         [V(0, 0, 1, b"abcd", 0), V(0, 0, 1, b"efgh", 0),
                          V(0, 0, 1, b"ijkl", 0), V(0, 0, 1, b"mnop", 0),
                          V(0, 0, 1, b"qrs"), N(1, 0, 0)])

    def test_exact_multiple(self):
        self.assertEqual(output(MN, b'{"m":"abcdefgh"}'), [V(0, 0, 1, b"abcdefgh"), N(1, 0, 0)])
        self.assertEqual(output(MN, b'{"m":"abcdefghijklmnop"}'),
                         [V(0, 0, 1, b"abcdefgh", 0), V(0, 0, 1, b"ijklmnop"), N(1, 0, 0)])

    def test_long_number(self):
        self.assertEqual(output(MN, b'{"m":1234567890}', chunk_bytes=5),
                         [V(0, 0, 1, b"12345", 0), V(0, 0, 1, b"67890"), N(1, 0, 0)])

    def test_chunk_layout(self):
        token = output(MN, b'{"m":"ab"}')[0]
        self.assertEqual(token.chunk, 0x6261)


class SplitKeyTest(unittest.TestCase):
    def test_id_at_every_offset(self):
        schema = build_schema({"id": "leaf", "x": "leaf"})
        for pad in range(33):
            lane = run_documents(schema, [b" " * pad + b'{"id":5}'])
            self.assertEqual(lane.output, [V(0, 0, 1, b"5"), N(1, 0, 0)], pad)
            self.assertEqual([item.hash for item in lane.lookups], [0x7AB7A4], pad)

    def test_long_key_at_every_offset(self):
        key = b"identifier_of_the_record"
        schema = build_schema({key.decode(): "leaf"})
        expected = schema.nodes[0].hash
        for pad in range(33):
            lane = run_documents(schema, [b" " * pad + b'{"' + key + b'":"v"}'])
            self.assertEqual(lane.output, [V(0, 0, 1, b"v")], pad)
            self.assertEqual([item.hash for item in lane.lookups], [expected], pad)


class LevelTest(unittest.TestCase):
    def test_repeated_leaf(self):
        self.assertEqual(output(T, b'{"t":[1,2,3]}'),
                         [V(0, 0, 1, b"1"), V(0, 1, 1, b"2"), V(0, 1, 1, b"3")])
        self.assertEqual(output(T, b'{"t":5}'), [V(0, 0, 1, b"5")])

    def test_empty_array_against_empty_string(self):
        self.assertEqual(output(T, b'{"t":[]}'), [N(0, 0, 0)])
        self.assertEqual(output(T, b'{"t":[""]}'), [Token(0, 0, 1, 0, 1, 0)])
        self.assertEqual(output(T, b'{"t":["",""]}'),
                         [Token(0, 0, 1, 0, 1, 0), Token(0, 1, 1, 0, 1, 0)])
        self.assertEqual(output(T, b"{}"), [N(0, 0, 0)])

    def test_empty_array_against_empty_object(self):
        self.assertEqual(output(R, b'{"r":[]}'), [N(0, 0, 0), N(1, 0, 0)])
        self.assertEqual(output(R, b'{"r":[{}]}'), [N(0, 0, 1), N(1, 0, 1)])

    def test_repeated_objects_of_differing_shape(self):
        self.assertEqual(output(R, b'{"r":[{"p":1},{"q":2},{"q":3,"p":4}]}'),
                         [V(0, 0, 3, b"1"), N(1, 0, 1),
                          V(1, 1, 3, b"2"), N(0, 1, 1),
                          V(1, 1, 3, b"3"), V(0, 1, 3, b"4")])
        self.assertEqual(output(R, b'{"r":{"p":1}}'), [V(0, 0, 3, b"1"), N(1, 0, 1)])

    def test_nested_repetition(self):
        schema = {"g": [{"h": [{"v": "leaf"}], "w": "leaf"}]}
        # v: depth 3, two repeated above, maxdef 5; w maxdef 3; g 1, h 3
        self.assertEqual(output(schema, b'{"g":[{"h":[{"v":1},{"v":2}]},{"h":[],"w":3},{"h":[{}]}]}'),
                         [V(0, 0, 5, b"1"), V(0, 2, 5, b"2"), N(1, 0, 1),
                          N(0, 1, 1), V(1, 1, 3, b"3"),
                          N(0, 1, 3), N(1, 1, 1)])

    def test_absent_subtree(self):
        self.assertEqual(output(O, b'{"b":1}'), [V(1, 0, 1, b"1"), N(0, 0, 0)])
        self.assertEqual(output(O, b'{"o":{},"b":1}'), [N(0, 0, 1), V(1, 0, 1, b"1")])


class SkipTest(unittest.TestCase):
    def test_unknown_key(self):
        lane = run_documents(build_schema(MN), [b'{"zz":{"m":1,"q":[2]},"m":2}'])
        self.assertEqual(lane.output, [SKIP, V(0, 0, 1, b"2"), N(1, 0, 0)])
        self.assertEqual([item.parent for item in lane.lookups], [0, 0])
        self.assertIsNone(lane.lookups[0].address)

    def test_unknown_key_in_known_object(self):
        self.assertEqual(output(O, b'{"o":{"zz":1,"x":2}}'), [SKIP, V(0, 0, 2, b"2"), N(1, 0, 0)])

    def test_duplicate_leaf(self):
        self.assertEqual(output(AB, b'{"a":1,"a":2,"b":3}'), [V(0, 0, 1, b"1"), SKIP, V(1, 0, 1, b"3")])

    def test_duplicate_interior(self):
        self.assertEqual(output(O, b'{"o":{"x":1},"o":{"x":2},"b":3}'),
                         [V(0, 0, 2, b"1"), SKIP, V(1, 0, 1, b"3")])
        self.assertEqual(output(T, b'{"t":[],"t":[1]}'), [N(0, 0, 0), SKIP])

    def test_array_for_plain_leaf(self):
        self.assertEqual(output(AB, b'{"a":[1,2],"b":3}'), [V(0, 0, 1, b"1"), SKIP, V(1, 0, 1, b"3")])

    def test_object_for_plain_leaf(self):
        self.assertEqual(output(MN, b'{"m":{"x":1}}'), [SKIP, N(0, 0, 0), N(1, 0, 0)])

    def test_later_elements_of_plain_interior(self):
        self.assertEqual(output(O, b'{"o":[{"x":1},{"x":2}],"b":3}'),
                         [V(0, 0, 2, b"1"), SKIP, V(1, 0, 1, b"3")])
        self.assertEqual(output(O, b'{"o":[],"b":3}'), [N(0, 0, 0), V(1, 0, 1, b"3")])

    def test_array_element_that_is_array(self):
        self.assertEqual(output(T, b'{"t":[1,[2,3],4]}'), [V(0, 0, 1, b"1"), SKIP, V(0, 1, 1, b"4")])
        self.assertEqual(output(O, b'{"o":[[1],{"x":2}]}'), [SKIP, SKIP, N(0, 0, 0), N(1, 0, 0)])

    def test_object_in_repeated_leaf(self):
        self.assertEqual(output(T, b'{"t":[{"a":1},5]}'), [SKIP, V(0, 0, 1, b"5")])
        self.assertEqual(output(T, b'{"t":[{},5,6]}'), [SKIP, V(0, 0, 1, b"5"), V(0, 1, 1, b"6")])
        self.assertEqual(output(T, b'{"t":[{}]}'), [SKIP, N(0, 0, 0)])
        self.assertEqual(output(T, b'{"t":{"a":1}}'), [SKIP, N(0, 0, 0)])

    def test_plain_value_of_interior(self):
        self.assertEqual(output(O, b'{"o":5,"b":1}'), [SKIP, V(1, 0, 1, b"1"), N(0, 0, 0)])
        self.assertEqual(output(O, b'{"o":"s"}'), [SKIP, N(0, 0, 0), N(1, 0, 0)])
        self.assertEqual(output(R, b'{"r":[1,{"p":2}]}'), [SKIP, V(0, 0, 3, b"2"), N(1, 0, 1)])


class DepthTest(unittest.TestCase):
    @staticmethod
    def chain_schema():
        tree = {"v": "leaf"}
        for level in range(14, 0, -1):
            tree = {"n%d" % level: tree}
        return build_schema(tree)

    @staticmethod
    def chain_document(value):
        opening = b"".join(b'{"n%d":' % level for level in range(1, 15))
        return opening + b'{"v":' + value + b"}" * 15

    def test_fifteen_deep(self):
        schema = self.chain_schema()
        self.assertEqual(schema.leaves[0].maxdef, 15)
        self.assertEqual(output(schema, self.chain_document(b"7")), [V(0, 0, 15, b"7")])

    def test_sixteen_deep(self):
        schema = self.chain_schema()
        self.assertEqual(output(schema, self.chain_document(b"{}"), b'{"n1":{}}'),
                         [N(0, 0, 14), DEEP, N(0, 0, 1)])
        self.assertEqual(output(schema, self.chain_document(b"[1]")), [N(0, 0, 14), DEEP])

    def test_depth_counts_in_skipped_input(self):
        self.assertEqual(output(AB, b'{"zz":' + b"[" * 14 + b"]" * 14 + b"}"),
                         [SKIP, N(0, 0, 0), N(1, 0, 0)])
        self.assertEqual(output(AB, b'{"zz":' + b"[" * 15 + b"]" * 15 + b"}"),
                         [SKIP, N(0, 0, 0), N(1, 0, 0), DEEP])


class ErrorTest(unittest.TestCase):
    def test_value_cut_by_tlast(self):
        beats = [beat(b'{"m":"abcdefghij'), beat(b"kl", last=True)]
        lane = run_beats(MN, beats)
        lane.push_document(b'{"m":"xy"}')
        self.assertEqual(lane.output, [V(0, 0, 1, b"abcdefgh", 0), A(0, 0, 1), N(1, 0, 0), MALFORMED,
                                       V(0, 0, 1, b"xy"), N(1, 0, 0)])

    def test_number_cut_by_tlast(self):
        self.assertEqual(output(AB, b'{"a":1', b'{"a":2,"b":3}'),
                         [A(0, 0, 1), N(1, 0, 0), MALFORMED, V(0, 0, 1, b"2"), V(1, 0, 1, b"3")])
        self.assertEqual(output(AB, b'{"a":1 '), [V(0, 0, 1, b"1"), N(1, 0, 0), MALFORMED])

    def test_cut_outside_a_value(self):
        self.assertEqual(output(AB, b'{"a":1,"b'), [V(0, 0, 1, b"1"), N(1, 0, 0), MALFORMED])
        self.assertEqual(output(AB, b'{"a":'), [N(0, 0, 0), N(1, 0, 0), MALFORMED])
        self.assertEqual(output(AB, b'{"a":"'), [A(0, 0, 1), N(1, 0, 0), MALFORMED])

    def test_unwind_through_array(self):
        self.assertEqual(output(R, b'{"r":[{"p":"abc'), [A(0, 0, 3), N(1, 0, 1), MALFORMED])
        self.assertEqual(output(T, b'{"t":['), [N(0, 0, 0), MALFORMED])

    def test_mismatched_bracket(self):
        self.assertEqual(output(MN, b'{"m":[1}'), [V(0, 0, 1, b"1"), N(1, 0, 0), MALFORMED])
        self.assertEqual(output(T, b'{"t":[1}', b'{"t":[2]}'),
                         [V(0, 0, 1, b"1"), MALFORMED, V(0, 0, 1, b"2")])

    def test_close_without_open(self):
        self.assertEqual(output(MN, b'}{"m":1}', b'{"m":2}'), [MALFORMED, V(0, 0, 1, b"2"), N(1, 0, 0)])

    def test_bytes_at_depth_zero(self):
        self.assertEqual(output(MN, b'x{"m":1}'), [MALFORMED])
        self.assertEqual(output(MN, b"[1]"), [MALFORMED])
        self.assertEqual(output(MN, b'"m"'), [MALFORMED])
        self.assertEqual(output(MN, b'{"m":1} 2 {"m":3}'), [V(0, 0, 1, b"1"), N(1, 0, 0), MALFORMED])


class KeepTest(unittest.TestCase):
    def test_keep_hole(self):
        beats = [beat(b'{"m":"abcdefghij'),
                 beat(b'klmnop"}', keep=0b11111101),
                 beat(b' {"m":"q"}', last=True)]
        lane = run_beats(MN, beats)
        lane.push_document(b'{"n":"r"}')
        self.assertEqual(lane.output, [V(0, 0, 1, b"abcdefgh", 0), A(0, 0, 1), N(1, 0, 0), MALFORMED,
                                       V(1, 0, 1, b"r"), N(0, 0, 0)])

    def test_short_beat_without_tlast(self):
        beats = [beat(b'{"m":1'), beat(b"}", last=True), beat(b'{"m":2}', last=True)]
        self.assertEqual(run_beats(MN, beats).output, [MALFORMED, V(0, 0, 1, b"2"), N(1, 0, 0)])

    def test_empty_beats(self):
        beats = [beat(b'{"m":1}' + b" " * 9), beat(b"", keep=0, last=True)]
        self.assertEqual(run_beats(MN, beats).output, [V(0, 0, 1, b"1"), N(1, 0, 0)])
        beats = [beat(b"", keep=0), beat(b'{"m":1}', last=True)]
        self.assertEqual(run_beats(MN, beats).output, [MALFORMED])

    def test_holes_on_tlast_beat(self):
        beats = [beat(b'{"m":1}', keep=0b1011111, last=True)]
        self.assertEqual(run_beats(MN, beats).output, [MALFORMED])
        beats = [beat(b'{"m":1}xxxx', keep=0b1111111, last=True)]
        self.assertEqual(run_beats(MN, beats).output, [V(0, 0, 1, b"1"), N(1, 0, 0)])


class CacheTest(unittest.TestCase):
    def test_eight_results_are_kept(self):
        schema = build_schema({"k%d" % number: "leaf" for number in range(10)})
        record = b"{" + b",".join(b'"k%d":%d' % (number, number) for number in range(9)) + b"}"
        lane = run_documents(schema, [record, b'{"k8":0,"k1":1}', b'{"k0":0}'])
        reads = [item.reads > 0 for item in lane.lookups]
        # FIFO: k8 evicts k0, so k8 and k1 hit and k0 misses
        self.assertEqual(reads, [True] * 9 + [False, False, True])

    def test_schema_write_clears_cache(self):
        lane = make_lane(MN)
        lane.push_document(b'{"m":1}')
        lane.write_entry(0, lane.image[0])
        lane.push_document(b'{"m":1}')
        self.assertTrue(all(item.reads > 0 for item in lane.lookups))


class RecordCountTest(unittest.TestCase):
    schema_tree = {"id": "leaf", "tags": ["leaf"],
                   "user": {"name": "leaf", "mail": ["leaf"]},
                   "items": [{"sku": "leaf", "qty": "leaf", "opts": [{"k": "leaf"}]}]}

    def random_value(self, rng, depth):
        choice = rng.random()
        if depth > 4 or choice < 0.4:
            return rng.choice(['1', '"x"', '""', '"%s"' % ("y" * rng.randrange(20)), "null", "-2.5"])
        if choice < 0.7:
            return "[" + ",".join(self.random_value(rng, depth + 1)
                                  for _ in range(rng.randrange(4))) + "]"
        keys = ["id", "tags", "user", "name", "mail", "items", "sku", "qty", "opts", "k", "zz"]
        return "{" + ",".join('"%s":%s' % (rng.choice(keys), self.random_value(rng, depth + 1))
                              for _ in range(rng.randrange(5))) + "}"

    def test_one_entry_per_leaf_per_record(self):
        # Every record that was started leaves exactly one value or null
        # at repetition level 0 in every leaf, whatever its shape and
        # wherever tlast cuts it.
        schema = build_schema(self.schema_tree)
        rng = random.Random(7)
        for trial in range(300):
            records = []
            for _ in range(rng.randrange(1, 4)):
                value = self.random_value(rng, 0)
                while not value.startswith("{"):
                    value = self.random_value(rng, 0)
                records.append(value)
            document = "\n".join(records).encode()
            cut = len(document)
            if rng.random() < 0.5:
                cut = rng.randrange(len(document) + 1)
            starts = [index for index in range(cut) if document[index:index + 1] == b"{"
                      and document[:index].count(b"{") == document[:index].count(b"}")
                      and document[:index].count(b"[") == document[:index].count(b"]")]
            lane = run_documents(schema, [document[:cut]], chunk_bytes=rng.randrange(4, 9))
            for leaf in range(len(schema.leaves)):
                lasts = [token for token in lane.tokens()
                         if token.leaf == leaf and token.last and token.rep == 0]
                self.assertEqual(len(lasts), len(starts), (trial, leaf, document[:cut]))


if __name__ == "__main__":
    unittest.main()
