import json
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import support

SCRIPT = support.MODEL / "shr_model.py"


class CommandLineTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, content):
        path = self.path / name
        path.write_text(content if isinstance(content, str) else json.dumps(content))
        return str(path)

    def run_model(self, *arguments):
        return subprocess.run([sys.executable, str(SCRIPT), *arguments],
                              capture_output=True, text=True, timeout=60)

    def test_entries(self):
        schema = self.write("schema.json", {"a": "leaf", "o": {"x": "leaf", "y": ["leaf"]}})
        result = self.run_model("entries", schema)
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        self.assertEqual(len(lines), 5)
        for line in lines[:4]:
            self.assertRegex(line, r"^[0-9a-f]{2} [0-9a-f]{16}$")
        self.assertRegex(lines[4], r"^config [0-2] 2$")

    def test_tokens_from_documents_and_beats(self):
        schema = self.write("schema.json", {"m": "leaf", "n": "leaf"})
        documents = self.write("documents.json", {"documents": ['{"m":"abcdefghij"}', '{"n":1']})
        first = '{"m":"abcdefghi'
        data = "".join("%02x" % byte for byte in reversed(first.encode() + b"j"))
        tail = "".join("%02x" % byte for byte in reversed(b'"}'.ljust(16, b"\0")))
        tail2 = "".join("%02x" % byte for byte in reversed(b'{"n":1'.ljust(16, b"\0")))
        beats = self.write("beats.json", {"beats": [[data, "ffff", 0], [tail, "0003", 1],
                                                    [tail2, "003f", 1]]})
        expected = ["00 0 1 8 0 6867666564636261",
                    "00 0 1 2 1 0000000000006a69",
                    "01 0 0 0 1 0000000000000000",
                    "01 0 1 f 1 0000000000000000",
                    "00 0 0 0 1 0000000000000000",
                    "event malformed"]
        for stream in (documents, beats):
            result = self.run_model("tokens", schema, stream)
            self.assertEqual(result.returncode, 0, result.stderr)
            self.assertEqual(result.stdout.splitlines(), expected)

    def test_chunk_width(self):
        schema = self.write("schema.json", {"m": "leaf"})
        stream = self.write("stream.json", {"documents": ['{"m":"abcde"}']})
        result = self.run_model("tokens", schema, stream, "--chunk-bytes", "4")
        self.assertEqual(result.stdout.splitlines(), ["00 0 1 4 0 64636261", "00 0 1 1 1 00000065"])
        self.assertNotEqual(self.run_model("tokens", schema, stream, "--chunk-bytes", "9").returncode, 0)

    def test_refusals(self):
        good = self.write("good.json", {"m": "leaf"})
        stream = self.write("stream.json", {"documents": ["{}"]})
        cases = [("entries", self.write("empty.json", {"m": {}})),
                 ("entries", self.write("big.json", {"k%d" % number: "leaf" for number in range(256)})),
                 ("entries", str(self.path / "missing.json")),
                 ("tokens", good, self.write("bad_stream.json", {"beats": [["00", "ffff", 0]]})),
                 ("tokens", good, self.write("both.json", {"documents": [], "beats": []}))]
        for case in cases:
            result = self.run_model(*case)
            self.assertEqual(result.returncode, 1, case)
            self.assertEqual(result.stdout, "", case)
            self.assertTrue(re.match(r"shr_model.py: ", result.stderr), case)
        self.assertEqual(self.run_model("tokens", good, stream).returncode, 0)

    def test_lookups(self):
        # "x": 0x781E87 ^ {00, 01, 00}
        schema = self.write("schema.json", {"id": "leaf"})
        stream = self.write("stream.json", {"documents": ['{"id":1}{"id":2,"x":3}']})
        result = self.run_model("lookups", schema, stream)
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = [line.split() for line in result.stdout.splitlines()]
        self.assertEqual([line[:2] for line in lines], [["00", "7ab7a4"]] * 2 + [["00", "781f87"]])
        self.assertEqual([line[3] for line in lines], ["1", "0", "1"])
        self.assertEqual(lines[2][2], "--")

    def test_pages(self):
        schema = self.write("schema.json", {"m": "leaf"})
        stream = self.write("stream.json", {"documents": ['{"m":1}']})
        result = self.run_model("pages", schema, stream, "--lane", "3")
        self.assertEqual(result.stdout.splitlines(),
                         ["0 0000000000001100 0", "0 0000000000007101 0",
                          "0 0000000000000000 0", "0 0000000000000031 1"])


if __name__ == "__main__":
    unittest.main()
