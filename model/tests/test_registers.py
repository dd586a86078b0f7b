import unittest

import support  # noqa: F401
from registers import (BUSY, ERROR, IDLE, OKAY, REGISTERS, SEQ, WORD, RegisterFile, command_started,
                       register_at, transfer)

RW_VALUES = {"CONFIG": 0x0012_0002, "ENTRY_ADDR": 0xC3, "ENTRY_LO": 0xDEAD_BEEF, "ENTRY_HI": 0x7BCD_EF01}


def hole_offsets():
    return [0x01C] + list(range(0x040, 0x1000, 4))


class MapTest(unittest.TestCase):
    def test_offsets_and_names(self):
        named = {register.offset: register.name for register in REGISTERS}
        self.assertEqual(named[0x000], "ID")
        self.assertEqual(named[0x014], "COMMAND")
        self.assertEqual(named[0x018], "STATUS")
        self.assertEqual(named[0x03C], "SKIPPED7")
        self.assertEqual(len(REGISTERS), 15)

    def test_listed_words(self):
        words = sorted(register.offset >> 2 for register in REGISTERS)
        self.assertEqual(words, list(range(0, 7)) + list(range(8, 16)))
        listed = [offset for offset in range(0, 0x1000, 4) if register_at(offset)]
        self.assertEqual(len(listed) + len(hole_offsets()), 1024)

    def test_types_and_reset(self):
        kinds = {register.name: register.kind for register in REGISTERS}
        self.assertEqual([name for name, kind in kinds.items() if kind == "RW"], list(RW_VALUES))
        self.assertEqual(kinds["COMMAND"], "WO")
        self.assertEqual(RegisterFile().values["ID"], 0x5348_5201)
        for name in RW_VALUES:
            self.assertEqual(RegisterFile().values[name], 0)

    def test_low_address_bits_not_read(self):
        self.assertEqual(register_at(0x007).name, "CONFIG")
        self.assertIsNone(register_at(0x01F))


class TransferTest(unittest.TestCase):
    def setUp(self):
        self.registers = RegisterFile()
        for name, value in RW_VALUES.items():
            offset = next(register.offset for register in REGISTERS if register.name == name)
            self.assertEqual(self.registers.access(offset, WORD, True, value), (OKAY, None))

    def test_written_fields(self):
        self.registers.access(0x004, WORD, True, 0xFFFF_FFFF)
        self.registers.access(0x010, WORD, True, 0xFFFF_FFFF)
        self.assertEqual(self.registers.access(0x004, WORD, False), (OKAY, 0x00FF_0103))
        self.assertEqual(self.registers.access(0x010, WORD, False), (OKAY, 0x7FFF_FFFF))

    def test_hole_read_and_write_answer_error(self):
        for offset in hole_offsets():
            for write in (False, True):
                outcome = transfer(offset, WORD, write, 0xFFFF_FFFF)
                self.assertEqual((outcome.response, outcome.effect), (ERROR, "none"), hex(offset))

    def test_hole_write_changes_nothing(self):
        before = dict(self.registers.values)
        for offset in hole_offsets():
            self.assertEqual(self.registers.access(offset, WORD, True, 0xFFFF_FFFF), (ERROR, None))
        self.assertEqual(self.registers.values, before)
        self.assertEqual(self.registers.commands, [])

    def test_sizes_other_than_word(self):
        for size in set(range(8)) - {WORD}:
            self.assertEqual(self.registers.access(0x00C, size, True, 0x0BAD_0BAD), (ERROR, None))
            self.assertEqual(self.registers.access(0x000, size, False), (ERROR, None))
            self.assertEqual(self.registers.access(0x014, size, True, 1), (ERROR, None))
        self.assertEqual(self.registers.values["ENTRY_LO"], 0xDEAD_BEEF)
        self.assertEqual(self.registers.commands, [])

    def test_read_only_writes_ignored(self):
        for offset in [0x000, 0x018] + list(range(0x020, 0x040, 4)):
            self.assertEqual(self.registers.access(offset, WORD, True, 0), (OKAY, None))
        self.assertEqual(self.registers.access(0x000, WORD, False), (OKAY, 0x5348_5201))

    def test_command(self):
        self.assertEqual(self.registers.access(0x014, WORD, False), (OKAY, 0))
        for code in range(8):
            response, _ = self.registers.access(0x014, WORD, True, 0xFFFF_FFF8 | code)
            self.assertEqual(response, OKAY if 1 <= code <= 4 else ERROR, code)
        self.assertEqual(self.registers.access(0x014, WORD, True, 2, core_ready=False), (ERROR, None))
        self.assertEqual(self.registers.commands, [1, 2, 3, 4])
        self.assertEqual(self.registers.access(0x014, WORD, False), (OKAY, 0))

    def test_command_codes(self):
        self.assertEqual([command_started(code) for code in range(8)],
                         [None, "write entry", "flush", "apply config", "clear status", None, None, None])
        self.assertEqual(command_started(0xFFFF_FFF9), "write entry")

    def test_every_code_while_core_ready_is_low(self):
        for code in range(8):
            self.assertEqual(self.registers.access(0x014, WORD, True, code, core_ready=False), (ERROR, None))
        self.assertEqual(self.registers.commands, [])

    def test_transfer_behind_a_command(self):
        self.assertEqual(self.registers.access_behind(4, 0x00C, WORD, False), (OKAY, (OKAY, 0xDEAD_BEEF)))
        self.assertEqual(self.registers.access_behind(0, 0x010, WORD, True, 5), (ERROR, (OKAY, None)))
        self.assertEqual(self.registers.access_behind(2, 0x7A0, WORD, True, 1), (OKAY, (ERROR, None)))
        self.assertEqual(self.registers.access_behind(3, 0x014, 6, True, 2), (OKAY, (ERROR, None)))
        self.assertEqual(self.registers.access_behind(4, 0x014, WORD, True, 7), (OKAY, (ERROR, None)))
        self.assertEqual(self.registers.access_behind(2, 0x014, WORD, True, 1), (OKAY, (OKAY, None)))
        self.assertEqual(self.registers.access(0x010, WORD, False), (OKAY, 5))
        self.assertEqual(self.registers.commands, [4, 2, 3, 4, 2, 1])

    def test_idle_and_busy_are_no_transfer(self):
        for trans in (IDLE, BUSY):
            self.assertEqual(self.registers.access(0x7A0, 0, True, 0, trans), (OKAY, None))
            self.assertEqual(self.registers.access(0x00C, WORD, True, 0, trans), (OKAY, None))
        self.assertEqual(self.registers.access(0x00C, WORD, False, trans=SEQ), (OKAY, 0xDEAD_BEEF))


if __name__ == "__main__":
    unittest.main()
