import re
import unittest
from pathlib import Path

import support  # noqa: F401
from registers import command_started, register_at

BENCH = Path(__file__).resolve().parents[2] / "tb" / "shr_tb.sv"

TABLE = re.compile(r"^\s*register_t register_map \[REGISTERS\] = '\{\n(.*?)^\s*\};", re.M | re.S)
ROW = re.compile(r"\s*'\{12'h([0-9A-Fa-f]{3}), \"(\w+)\",\s+ACCESS_(RO|RW|WO), 32'h([0-9a-f_]{9}), "
                 r"32'h([0-9a-f_]{9}), 1'b([01])\},?")
COUNT = re.compile(r"^\s*localparam int REGISTERS = (\d+);", re.M)
COMMAND_TABLE = re.compile(r"^\s*string command_map \[COMMAND_CODES\] = '\{\n(.*?)^\s*\};", re.M | re.S)


def bench_map(text):
    """{offset: (name, kind, writable, reset)} of the testbench's register table, reset None for a core value."""
    table = TABLE.search(text)
    count = COUNT.search(text)
    if not table or not count:
        raise ValueError("no register table in the testbench")
    registers = {}
    for line in table[1].splitlines():
        row = ROW.fullmatch(line)
        if not row:
            raise ValueError("unread row of the register table: %r" % line)
        offset = int(row[1], 16)
        if offset in registers:
            raise ValueError("offset %03x twice in the register table" % offset)
        reset = None if row[6] == "1" else int(row[5].replace("_", ""), 16)
        registers[offset] = (row[2], row[3], int(row[4].replace("_", ""), 16), reset)
    if len(registers) != int(count[1]):
        raise ValueError("%d rows for REGISTERS = %s" % (len(registers), count[1]))
    return registers


def bench_commands(text):
    """The command that each code 0 to 7 starts in the testbench's table, None where it answers ERROR."""
    table = COMMAND_TABLE.search(text)
    if not table:
        raise ValueError("no command table in the testbench")
    names = re.findall(r'"([^"]*)"', table[1])
    if len(names) != 8 or re.sub(r'"[^"]*"|[,\s]', "", table[1]):
        raise ValueError("unread command table: %r" % table[1])
    return [None if name == "none" else name for name in names]


def describe(entry):
    if entry is None:
        return "unlisted"
    name, kind, writable, reset = entry
    return "%s %s writable %08x reset %s" % (name, kind, writable, "core" if reset is None else "%08x" % reset)


def differences(registers):
    """One line for each word offset where the testbench's table and the model's map disagree."""
    found = []
    for offset in range(0, 0x1000, 4):
        register = register_at(offset)
        model = register and (register.name, register.kind, register.writable, register.reset)
        if registers.get(offset) != model:
            found.append("%03x: bench %s, model %s" % (offset, describe(registers.get(offset)), describe(model)))
    return found


class BenchMapTest(unittest.TestCase):
    def setUp(self):
        self.text = BENCH.read_text()

    def test_bench_map_equals_model(self):
        self.assertEqual(differences(bench_map(self.text)), [])

    def test_moved_offset_is_found(self):
        moved = self.text.replace("'{12'h03C, \"SKIPPED7\"", "'{12'h040, \"SKIPPED7\"")
        self.assertNotEqual(moved, self.text)
        self.assertEqual(differences(bench_map(moved)), [
            "03c: bench unlisted, model SKIPPED7 RO writable 00000000 reset 00000000",
            "040: bench SKIPPED7 RO writable 00000000 reset 00000000, model unlisted"])

    def test_bench_commands_equal_model(self):
        self.assertEqual(bench_commands(self.text), [command_started(code) for code in range(8)])

    def test_moved_command_is_found(self):
        moved = self.text.replace('"none", "write entry", "flush"', '"write entry", "none", "flush"')
        self.assertNotEqual(moved, self.text)
        self.assertNotEqual(bench_commands(moved), [command_started(code) for code in range(8)])

    def test_unread_row_fails(self):
        broken = self.text.replace("ACCESS_RW, 32'h00ff_0103", "ACCESS_RW, 32'h00ff0103")
        self.assertNotEqual(broken, self.text)
        with self.assertRaises(ValueError):
            bench_map(broken)


if __name__ == "__main__":
    unittest.main()
