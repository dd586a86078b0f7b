import unittest

import support  # noqa: F401
from bank import Bank, decode_pages
from lane import Token, document_beats
from shr_model import (build_banks, lane_leaf_sequences, page_sequences, round_robin_arrivals,
                       run_cluster)
from trie import build_schema


class PageTest(unittest.TestCase):
    def test_full_page_then_flush(self):
        bank = Bank(1)
        for number in range(9):
            bank.append(2, Token(1, 0 if number == 0 else 1, 1, 1, 1, 0x30 + number))
        bank.append(0, Token(9, 0, 2, 15, 1, 0))
        bank.flush()
        full = [0x820, 0x5111511151115111 & ~0xFFFF | 0x5101, 0x5111511151115111]
        full += [0x30 + number for number in range(8)]
        flushed_first = [0x11120, 0x5111, 0, 0x38]
        flushed_second = [0x1121, 0x1F02, 0, 0]
        words = full + flushed_first + flushed_second
        lasts = [0] * 10 + [1] + [0, 0, 0, 1] + [0, 0, 0, 1]
        self.assertEqual(bank.words(), list(zip(words, lasts)))

    def test_flush_scans_columns_in_order(self):
        bank = Bank(0)
        bank.append(0, Token(5 * 8, 0, 0, 0, 1, 0))
        bank.append(0, Token(2 * 8, 0, 0, 0, 1, 0))
        bank.flush()
        bank.flush()
        self.assertEqual([page.column for page in bank.pages], [2, 5])

    def test_sequence_per_column_wraps(self):
        bank = Bank(3)
        bank.columns[4].sequence = 65535
        for _ in range(2):
            bank.append(1, Token(4 * 8 + 3, 0, 1, 2, 1, 0x4142))
            bank.flush()
        bank.append(1, Token(3, 0, 1, 2, 1, 0x4142))
        bank.flush()
        headers = [page.words()[0] for page in bank.pages]
        self.assertEqual([header >> 16 for header in headers], [0xFFFF, 0, 0])
        self.assertEqual([header & 0x1F for header in headers], [4, 4, 0])

    def test_wrong_bank_is_refused(self):
        with self.assertRaises(ValueError):
            Bank(2).append(0, Token(3, 0, 0, 0, 1, 0))

    def test_decode_round_trip_and_faults(self):
        bank = Bank(6)
        for number in range(11):
            bank.append(number % 8, Token(6 + 8 * (number % 3), number % 4, 2, 3, 1, number))
        bank.flush()
        pages = decode_pages(bank.words())
        self.assertEqual([page["count"] for page in pages], [4, 4, 3])
        self.assertEqual(pages[0]["slots"][1], (3, 1, 3, 3, 2, 3))
        words = bank.words()
        with self.assertRaises(ValueError):
            decode_pages(words[:-1])
        with self.assertRaises(ValueError):
            decode_pages([(words[0][0], 1)] + words[1:])


class ClusterTest(unittest.TestCase):
    def test_pages_keep_order_per_lane_and_leaf(self):
        schema = build_schema({"a": "leaf", "b": ["leaf"], "c": {"d": "leaf", "e": "leaf"}})
        documents = [b'{"a":1,"b":[1,2,3]}\n{"c":{"d":"abcdefghijk"}}\n' * 3,
                     b'{"b":[],"c":{"e":5}}\n' * 4,
                     b'{"a":"x","a":2}\n{"zz":1}\n{"a":"' + b"y" * 40]
        streams = [document_beats(document) for document in documents]
        lanes = run_cluster(schema, streams)
        expected = lane_leaf_sequences(lanes)
        forward = round_robin_arrivals(lanes)
        backward = [sorted(order, key=lambda item: -item[0]) for order in forward]
        for arrivals in (forward, backward):
            seen = {}
            for bank in build_banks(arrivals):
                seen.update(page_sequences(bank.words(), bank.bank))
            self.assertEqual(seen, expected)

    def test_flush_point(self):
        tokens = [Token(0, 0, 1, 1, 1, number) for number in range(3)]
        banks = build_banks([[(0, tokens[0]), "flush", (0, tokens[1]), (0, tokens[2])]])
        self.assertEqual([page.words()[0] for page in banks[0].pages], [0x1100, 0x11200])


if __name__ == "__main__":
    unittest.main()
