#!/usr/bin/env python3
"""Run the lane partition on every case and compare its tokens with the model.

Each case is a pair NAME.schema.json and NAME.stream.json in tests/cases/lane.
Random cases are drawn from a fixed seed into the build folder. A case whose
simulation fails, times out or leaves an unparsed line counts as failed.
"""
import argparse
import json
import random
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from shr_model import StreamError, parse_stream    # noqa: E402
from trie import SchemaError, parse_schema         # noqa: E402

CASES = ROOT / "tests" / "cases" / "lane"
BUILD = ROOT / "build" / "lane"
RTL = ["rtl/lane_ingress.sv", "rtl/lane_classify.sv", "rtl/lane_string.sv", "rtl/lane_depth.sv",
       "rtl/lane_fields.sv", "rtl/lane_queue.sv", "rtl/lane_lookup.sv", "rtl/lane_stack.sv",
       "rtl/lane_emit.sv", "rtl/bank_ingress.sv", "rtl/bank_append.sv", "rtl/bank_drain.sv",
       "rtl/shr_lane.sv", "rtl/sram_256x64.sv", "rtl/rf_128x64.sv", "rtl/rf_32x46.sv",
       "rtl/cg_gate.sv"]
MODELS = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "macros").glob("*.v")) \
    + ["tb/cells/ICGx1_ASAP7_75t_R.v"]
HARNESS = "tests/unit/lane/lane_tb.sv"
CHUNK_BYTES = 8


def build(simulator):
    BUILD.mkdir(parents=True, exist_ok=True)
    files = RTL + MODELS + [HARNESS]
    if simulator == "four-state":
        # The four-state simulator's command line is kept with the other tool settings.
        command = os.environ.get("FOUR_STATE_SIM")
        if not command:
            raise SystemExit("lane: FOUR_STATE_SIM is not set; run this through make unit-lane")
        listing = BUILD / "files.f"
        listing.write_text("\n".join(str(ROOT / name) for name in files) + "\n")
        return shlex.split(command) + ["-f", str(listing), "--top", "lane_tb", "--seed", "1"]
    folder = BUILD / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "lane_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
               "--Mdir", str(folder), "-o", "lane_tb"] + [str(ROOT / name) for name in files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("lane: the harness did not build")
    return [str(folder / "lane_tb")]


def stimulus(schema, beats, writes=()):
    lines = []
    for address, word in enumerate(schema.image):
        if word:
            lines.append("entry %02x %016x" % (address, word))
    lines.append("config %d %d" % (schema.hash_sel, schema.last_leaf))
    for data, keep, last in beats:
        lines.append("beat %032x %04x %d" % (int.from_bytes(data, "little"), keep, int(last)))
    return "\n".join(lines) + "\n"


def model_output(schema_path, stream_path):
    result = subprocess.run([sys.executable, str(ROOT / "model" / "shr_model.py"), "tokens",
                             str(schema_path), str(stream_path), "--chunk-bytes", str(CHUNK_BYTES)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("model: " + result.stderr.strip())
    return result.stdout.split("\n")


def split(lines):
    tokens = []
    events = {}
    figures = None
    for line in lines:
        line = line.strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "event" and len(words) == 2:
            events[words[1]] = events.get(words[1], 0) + 1
        elif words[0] == "cycles" and len(words) == 4:
            figures = (int(words[1]), int(words[3]))
        elif len(words) == 6:
            tokens.append(" ".join(words))
        else:
            raise ValueError("unparsed line %r" % line)
    return tokens, events, figures


def run_case(runner, name, schema_path, stream_path, options):
    schema = parse_schema(schema_path.read_text())
    beats = parse_stream(stream_path.read_text())
    work = BUILD / "runs" / name
    work.mkdir(parents=True, exist_ok=True)
    (work / "stimulus.txt").write_text(stimulus(schema, beats))
    expected = model_output(schema_path, stream_path)
    command = runner + ["+stimulus=%s" % (work / "stimulus.txt"), "+output=%s" % (work / "output.txt")]
    command += ["+%s" % option for option in options]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return False, "timed out"
    (work / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / "output.txt").exists():
        return False, "simulation failed, see %s" % (work / "sim.log")
    try:
        got_tokens, got_events, figures = split((work / "output.txt").read_text().split("\n"))
        want_tokens, want_events, _ = split(expected)
    except ValueError as error:
        return False, str(error)
    if figures is None:
        return False, "no cycle count"
    (work / "expected.txt").write_text("\n".join(expected))
    if got_tokens != want_tokens:
        for index, (got, want) in enumerate(zip(got_tokens + ["-"] * len(want_tokens),
                                                want_tokens + ["-"] * len(got_tokens))):
            if got != want:
                return False, "token %d is %s, model %s" % (index, got, want)
    if got_events != want_events:
        return False, "events %s, model %s" % (got_events, want_events)
    return True, "%d tokens, %d beats in %d cycles" % (len(want_tokens), figures[1], figures[0])


# RANDOM CASES
RANDOM_SCHEMA = {"id": "leaf", "tags": ["leaf"],
                 "user": {"name": "leaf", "mail": ["leaf"]},
                 "items": [{"sku": "leaf", "qty": "leaf", "opts": [{"k": "leaf"}]}]}
RANDOM_KEYS = ["id", "tags", "user", "name", "mail", "items", "sku", "qty", "opts", "k", "zz"]


def random_value(rng, depth):
    choice = rng.random()
    if depth > 4 or choice < 0.4:
        return rng.choice(['1', '"x"', '""', '"%s"' % ("y" * rng.randrange(20)), "null", "-2.5",
                           '"a\\"b"', '"\\\\"'])
    if choice < 0.7:
        return "[" + ",".join(random_value(rng, depth + 1) for _ in range(rng.randrange(4))) + "]"
    return "{" + ",".join('"%s":%s' % (rng.choice(RANDOM_KEYS), random_value(rng, depth + 1))
                          for _ in range(rng.randrange(5))) + "}"


def random_cases(count, seed):
    rng = random.Random(seed)
    folder = BUILD / "random"
    folder.mkdir(parents=True, exist_ok=True)
    schema_path = folder / "random.schema.json"
    schema_path.write_text(json.dumps(RANDOM_SCHEMA))
    cases = []
    for trial in range(count):
        documents = []
        for _ in range(rng.randrange(1, 4)):
            records = []
            for _ in range(rng.randrange(1, 4)):
                value = random_value(rng, 0)
                while not value.startswith("{"):
                    value = random_value(rng, 0)
                records.append(value)
            document = rng.choice(["\n", " ", ""]).join(records)
            if rng.random() < 0.3:
                document = document[:rng.randrange(len(document) + 1)]
            documents.append(document)
        stream_path = folder / ("random_%03d.stream.json" % trial)
        stream_path.write_text(json.dumps({"documents": documents}))
        cases.append(("random_%03d" % trial, schema_path, stream_path))
    return cases


# OFFSET CASES
# Keys, strings and numbers of every length at every offset in the beat, so
# that each split across a beat boundary is met.
def offset_cases():
    folder = BUILD / "offsets"
    folder.mkdir(parents=True, exist_ok=True)
    key = "identifier_of_the_record"
    schema_path = folder / "offsets.schema.json"
    schema_path.write_text(json.dumps({"id": "leaf", key: "leaf", "n": "leaf"}))
    streams = {
        "offsets_string": [" " * pad + '{"id":"' + "y" * length + '"}'
                           for pad in range(16) for length in range(20)],
        "offsets_number": [" " * pad + '{"n":' + "1" * length + ',"id":2}'
                           for pad in range(16) for length in range(1, 20)],
        "offsets_key": [" " * pad + '{"id":5,"' + key + '":"v"}' for pad in range(33)],
        "offsets_escape": [" " * pad + '{"id":"' + "x" * 9 + '\\"y\\\\"}' for pad in range(16)],
    }
    cases = []
    for name, documents in streams.items():
        stream_path = folder / (name + ".stream.json")
        stream_path.write_text(json.dumps({"documents": documents}))
        cases.append((name, schema_path, stream_path))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=["verilator", "four-state"], default="verilator")
    parser.add_argument("--random", type=int, default=40, help="random cases to add")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", help="run the cases whose name contains this")
    parser.add_argument("--plusarg", action="append", default=[], help="extra +ARG for the harness")
    parser.add_argument("--case", nargs=2, metavar=("SCHEMA", "STREAM"), help="run this pair alone")
    parser.add_argument("--build", type=Path, help="folder for the harness and its runs (build/lane)")
    arguments = parser.parse_args()
    if arguments.build:
        global BUILD
        BUILD = arguments.build.resolve()

    cases = []
    if arguments.case:
        schema_path, stream_path = (Path(name).resolve() for name in arguments.case)
        cases.append(("single", schema_path, stream_path))
        arguments.random = 0
    for schema_path in [] if arguments.case else sorted(CASES.glob("*.schema.json")):
        name = schema_path.name[:-len(".schema.json")]
        for stream_path in sorted(CASES.glob(name + ".stream.json")) + sorted(CASES.glob(name + ".*.stream.json")):
            cases.append((stream_path.name[:-len(".stream.json")], schema_path, stream_path))
    if not arguments.case:
        cases += offset_cases()
    cases += random_cases(arguments.random, arguments.seed)
    if arguments.only:
        cases = [case for case in cases if arguments.only in case[0]]
    if not cases:
        raise SystemExit("lane: no case to run")

    runner = build(arguments.simulator)
    passed = failed = 0
    for name, schema_path, stream_path in cases:
        try:
            ok, note = run_case(runner, name, schema_path, stream_path, arguments.plusarg)
        except (RuntimeError, ValueError, StreamError, SchemaError) as error:
            ok, note = False, str(error)
        print("%-4s %s: %s" % ("PASS" if ok else "FAIL", name, note))
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
