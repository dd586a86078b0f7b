import unittest

import support  # noqa: F401
from trie import bit_reverse8, byte_code, home_address, key_hash, rotate_left24


class KeyHashTest(unittest.TestCase):
    def test_byte_code(self):
        # 0x61: reversed 0x86, nibbles swapped 0x16
        self.assertEqual(bit_reverse8(0x61), 0x86)
        self.assertEqual(byte_code(0x61), 0x618616)
        self.assertEqual(byte_code(0x64), 0x642646)

    def test_rotation(self):
        self.assertEqual(rotate_left24(0x642646, 7), 0x132332)
        self.assertEqual(rotate_left24(0x800000, 1), 0x000001)
        self.assertEqual(rotate_left24(0x123456, 24), 0x123456)

    def test_worked_keys(self):
        # "a": 0x618616 ^ {00, 01, 00}
        self.assertEqual(key_hash(b"a"), 0x618716)
        # "id": 0x699696 ^ rotl(0x642646, 7) = 0x132332, ^ {00, 02, 00}
        self.assertEqual(key_hash(b"id"), 0x7AB7A4)
        # "ab": 0x618616 ^ rotl(0x624626, 7) = 0x231331, ^ {00, 02, 00}
        self.assertEqual(key_hash(b"ab"), 0x429727)
        self.assertEqual(key_hash(b""), 0)

    def test_length_is_eight_bits(self):
        self.assertEqual(key_hash(bytes(255)), 0x00FF00)
        self.assertEqual(key_hash(bytes(256)), 0x000000)

    def test_home_address(self):
        # parent 0x12 gives {P[3:0], P[7:4]} = 0x21
        self.assertEqual(home_address(0x7AB7A4, 0x12, 0), 0xA4 ^ 0x21)
        self.assertEqual(home_address(0x7AB7A4, 0x12, 1), 0xB7 ^ 0x21)
        self.assertEqual(home_address(0x7AB7A4, 0x12, 2), 0x7A ^ 0x21)
        self.assertEqual(home_address(0x7AB7A4, 0x00, 0), 0xA4)


if __name__ == "__main__":
    unittest.main()
