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
import shutil
import subprocess
import sys
from pathlib import Path
from typing import NamedTuple, Optional

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from lane import document_beats                    # noqa: E402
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
CHUNK_WIDTHS = {}                       # cases built at another chunk width, by name
RTL_FOLDER = ROOT / "rtl"


def build(simulator, chunk_bytes):
    BUILD.mkdir(parents=True, exist_ok=True)
    files = [str(RTL_FOLDER / Path(name).name) for name in RTL] + MODELS + [HARNESS]
    width = [] if chunk_bytes == CHUNK_BYTES else ["-GCHUNK_BYTES=%d" % chunk_bytes]
    if simulator == "four-state":
        # The four-state simulator's command line is kept with the other tool settings.
        command = os.environ.get("FOUR_STATE_SIM")
        if not command:
            raise SystemExit("lane: FOUR_STATE_SIM is not set; run this through make unit-lane")
        listing = BUILD / "files.f"
        listing.write_text("\n".join(str(ROOT / name) for name in files) + "\n")
        return shlex.split(command) + width + ["-f", str(listing), "--top", "lane_tb", "--seed", "1"]
    folder = BUILD / ("obj" if not width else "obj_%d" % chunk_bytes)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "lane_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
               "--Mdir", str(folder), "-o", "lane_tb"] + width + [str(ROOT / name) for name in files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("lane: the harness did not build")
    return [str(folder / "lane_tb")]


def stimulus(schema, beats, bursts=()):
    lines = []
    for address, word in enumerate(schema.image):
        if word:
            lines.append("entry %02x %016x" % (address, word))
    lines.append("config %d %d" % (schema.hash_sel, schema.last_leaf))
    for index, (data, keep, last) in enumerate(beats):
        if index in bursts:
            lines.append("burst")
        lines.append("beat %032x %04x %d" % (int.from_bytes(data, "little"), keep, int(last)))
    return "\n".join(lines) + "\n"


def model_output(schema_path, stream_path, chunk_bytes):
    result = subprocess.run([sys.executable, str(ROOT / "model" / "shr_model.py"), "tokens",
                             str(schema_path), str(stream_path), "--chunk-bytes", str(chunk_bytes)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("model: " + result.stderr.strip())
    return result.stdout.split("\n")


def split(lines):
    tokens = []
    events = {}
    figures = None
    nested = None
    bursts = []
    windows = []
    for line in lines:
        line = line.strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "event" and len(words) == 2:
            events[words[1]] = events.get(words[1], 0) + 1
        elif words[0] == "cycles" and len(words) == 4:
            figures = (int(words[1]), int(words[3]))
        elif words[0] == "nested" and len(words) == 2:
            nested = int(words[1])
        elif words[0] == "burst" and len(words) == 5:
            bursts.append(tuple(int(word) for word in words[1:]))
        elif words[0] == "idle" and len(words) == 5:
            windows.append(tuple(int(word) for word in words[1:]))
        elif len(words) == 6:
            tokens.append(" ".join(words))
        else:
            raise ValueError("unparsed line %r" % line)
    return tokens, events, figures, nested, bursts, windows


def run_case(runner, name, schema_path, stream_path, options, fault=None):
    schema = parse_schema(schema_path.read_text())
    beats = parse_stream(stream_path.read_text())
    work = BUILD / "runs" / name
    work.mkdir(parents=True, exist_ok=True)
    timed = TIMED.get(name, [])
    (work / "stimulus.txt").write_text(stimulus(schema, beats, {burst.start for burst in timed}))
    expected = model_output(schema_path, stream_path, CHUNK_WIDTHS.get(name, CHUNK_BYTES))
    if fault == "expected" and name.startswith("two_key"):
        expected = corrupt(expected)
    command = runner + ["+stimulus=%s" % (work / "stimulus.txt"), "+output=%s" % (work / "output.txt")]
    command += ["+%s" % option for option in options]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return False, "timed out", None
    (work / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / "output.txt").exists():
        return False, "simulation failed, see %s" % (work / "sim.log"), None
    try:
        got_tokens, got_events, figures, nested, bursts, windows = split((work / "output.txt").read_text().split("\n"))
        want_tokens, want_events, _, _, _, _ = split(expected)
    except ValueError as error:
        return False, str(error), None
    if figures is None or nested is None:
        return False, "no cycle count or two-key count", None
    (work / "expected.txt").write_text("\n".join(expected))
    if got_tokens != want_tokens:
        for index, (got, want) in enumerate(zip(got_tokens + ["-"] * len(want_tokens),
                                                want_tokens + ["-"] * len(got_tokens))):
            if got != want:
                return False, "token %d is %s, model %s" % (index, got, want), nested
    if got_events != want_events:
        return False, "events %s, model %s" % (got_events, want_events), nested
    note = "%d tokens, %d beats in %d cycles" % (len(want_tokens), figures[1], figures[0])
    if fault == "unchecked":
        windows = []
    checked, idle_miss = check_idle(windows)
    note += ", %d idle cycles checked" % checked
    if idle_miss:
        return False, note + " (" + idle_miss + ")", nested
    if name.startswith("two_key"):
        note += ", %d two-key steps" % nested
        if nested == 0:
            return False, note + " (the case never takes the two-key step)", nested
    if timed:
        return check_bursts(note, timed, bursts, fault)
    return True, note, nested


def check_idle(windows):
    """sts_idle must stay low from the last beat of each stream and burst to its last output."""
    checked = 0
    for beat, first, last, high in windows:
        checked += max(0, last - first + 1)
        if first <= high <= last:
            return checked, ("sts_idle high in cycle %d, in the window from cycle %d to %d after the last beat "
                             "in cycle %d" % (high, first, last, beat))
    if checked == 0:
        return checked, "no cycle checked for sts_idle"
    return checked, None


def check_bursts(note, timed, bursts, fault):
    """Each burst must meet both cycle bounds, and take the two-key step as often as it should."""
    slack = -1 if fault == "tight" else 0
    if len(bursts) != len(timed):
        return False, note + ", %d bursts timed of %d" % (len(bursts), len(timed)), None
    misses = []
    for number, ((beats, accepted, cycles, nested), burst) in enumerate(zip(bursts, timed), 1):
        plan = beats if burst.cycles is None else burst.cycles
        if burst.nested is not None and nested != burst.nested:
            misses.append("burst %d took %d two-key steps for %d records" % (number, nested, burst.nested))
        if accepted > plan - 1 + slack:
            misses.append("burst %d took %d cycles to its last beat (bound %d)" % (number, accepted, plan - 1 + slack))
        allowance = RATE_ALLOWANCE + burst.latency
        if cycles > plan + allowance + slack:
            misses.append("burst %d took %d cycles to its last token (bound %d)"
                          % (number, cycles, plan + allowance + slack))
    for beats, accepted, cycles, nested in bursts:
        note += ", burst of %d beats: last beat after %d cycles, last token after %d" % (beats, accepted, cycles)
    if misses:
        return False, note + " (" + "; ".join(misses) + ")", None
    return True, note, None


def corrupt(lines):
    """The model's stream with one bit of its first value token's chunk inverted."""
    lines = list(lines)
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 6 and words[3] != "0":
            words[5] = "%016x" % (int(words[5], 16) ^ 1)
            lines[index] = " ".join(words)
            return lines
    raise RuntimeError("fault: no value token to corrupt")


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


# TWO-KEY CASES
# Records that open with a key whose value is an object, and its first key
# and the start of a value in the same beat, so that the field stage takes
# the beat as one two-key step. The opening is padded to end at the beat's
# end with the value still open. Keys are drawn from every object and from no
# object at all, so that the first or the nested key may be unknown, a leaf
# given an object, or an interior node given a plain value. The rest of the
# record and the documents around it come from the random generator.
NESTED_SCHEMA = {"id": "leaf", "user": {"name": "leaf", "mail": ["leaf"], "geo": {"lat": "leaf", "lon": "leaf"}},
                 "items": [{"sku": "leaf", "qty": "leaf", "opts": [{"k": "leaf"}]}],
                 "meta": {"k": "leaf", "tags": ["leaf"]}, "tags": ["leaf"]}
NESTED_OUTER = ["user", "user", "items", "meta", "meta", "id", "tags", "zz"]
NESTED_INNER = {"user": ["name", "mail", "geo", "lat"], "items": ["sku", "qty", "opts"],
                "meta": ["k", "tags", "name"]}
NESTED_KEYS = ["id", "name", "mail", "sku", "qty", "k", "tags", "lat", "zz"]
NESTED_DOCUMENTS = 100


def white(rng):
    return rng.choice(["", "", "", " ", "  ", "\t", "\r\n"])


def nested_opening(rng, flat):
    """Opening bytes of a record and the rest of its first value."""
    outer = rng.choice(NESTED_OUTER)
    inner = rng.choice(NESTED_INNER.get(outer, NESTED_KEYS))
    if rng.random() < 0.15:
        inner = rng.choice(NESTED_KEYS)
    value = rng.choice(['"%s"' % ("v" * rng.randrange(2, 20)), '"a\\"b%s"' % ("w" * rng.randrange(8)),
                        str(rng.randrange(10, 10 ** 9)), "true", "null", "-1.5e3"])
    split = rng.randrange(2, len(value))
    key = white(rng).join(['{', '"%s"' % outer, ':', '{', '"%s"' % inner, ':'])
    if flat:
        key = white(rng).join(['{', '"%s"' % outer, ':', '1,', '"%s"' % inner, ':'])
    return key + value[:split], value[split:], outer


def nested_record(rng, flat):
    head, rest, outer = nested_opening(rng, flat)
    while len(head) > 16:
        head, rest, outer = nested_opening(rng, flat)
    fields = []
    for _ in range(rng.randrange(3)):
        key = rng.choice(NESTED_INNER.get(outer, NESTED_KEYS))
        fields.append('"%s":%s' % (key, random_value(rng, 2)))
    tail = rest + "".join("," + white(rng) + field for field in fields) + white(rng)
    tail += "}" if flat else "}" + white(rng) + "}"
    if rng.random() < 0.5:
        tail = tail[:-1] + ',"%s":%s}' % (rng.choice(NESTED_KEYS), random_value(rng, 1))
    return head, tail


def nested_cases(count, seed, flat=False):
    rng = random.Random(seed)
    folder = BUILD / "two_key"
    folder.mkdir(parents=True, exist_ok=True)
    schema_path = folder / "two_key.schema.json"
    schema_path.write_text(json.dumps(NESTED_SCHEMA))
    cases = []
    for number in range(count):
        documents = []
        for _ in range(NESTED_DOCUMENTS):
            text = ""
            for _ in range(rng.randrange(1, 4)):
                if rng.random() < 0.2:
                    text += random_value(rng, 0) if rng.random() < 0.3 else "{}"
                    text += rng.choice(["\n", " ", ""])
                head, tail = nested_record(rng, flat)
                # The opening ends at the beat's end, with the value still open.
                text += " " * (-(len(text) + len(head)) % 16)
                text += head + tail + rng.choice(["\n", " ", ""])
            if rng.random() < 0.1:
                text = text[:rng.randrange(len(text) + 1)]
            documents.append(text)
        stream_path = folder / ("two_key_%02d.stream.json" % number)
        stream_path.write_text(json.dumps({"documents": documents}))
        cases.append(("two_key_%02d" % number, schema_path, stream_path))
    return cases


# RATE CASES
# Warm nested records in which every beat is one step of the field stage.
# The first beat of a record is the two-key step, each beat after it ends a
# value and starts the next key's value, and the last beat ends the last
# value and both objects. Every record writes every leaf, so that its close
# emits no null. The burst is a document sent to an idle lane after a
# warm-up document that reads every key into the lookup cache.
RATE_ALLOWANCE = 6                      # register stages from the ingest port to the token port, less one
TIMED = {}                              # timed bursts, by case name


class Burst(NamedTuple):
    start: int                          # index of its first beat in the stream
    nested: Optional[int]               # two-key steps it must take, or None
    cycles: Optional[int]               # cycles the rate condition gives it, or None for one a beat
    latency: int = 0                    # registers its last output passes beyond a token's


def rate_value(rng, room, number):
    """A value whose first room bytes end the beat and whose rest starts the next.

    The rest holds at least two bytes, so that the next key's value still
    starts in the beat. A number that cannot do so is given as a string.
    """
    if number and room <= 6:
        digits = rng.randrange(room + 2, 9)
        text = str(rng.randrange(1, 10)) + "".join(str(rng.randrange(10)) for _ in range(digits - 1))
    else:
        length = rng.randrange(room, 9)
        text = '"' + "".join(rng.choice("abcdefghijklmnopqrstuvwxyz_") for _ in range(length)) + '"'
    return text[:room], text[room:]


def rate_record(rng, keys, numbers):
    beats = []
    tail = None
    for key, number in zip(keys, numbers):
        prefix = '{"r":{"%s":' % key if tail is None else tail + ',"%s":' % key
        head, tail = rate_value(rng, 16 - len(prefix), number)
        beats.append(prefix + head)
    beats.append((tail + "}}").ljust(16))
    return "".join(beats)


def rate_cases(seed, fault=None):
    rng = random.Random(seed)
    folder = BUILD / "rate"
    folder.mkdir(parents=True, exist_ok=True)
    # Inner keys, records, and whether a value is a number, by record and key.
    shapes = {
        "rate_strings": (5, 10, lambda record, index: False),
        "rate_numbers": (4, 10, lambda record, index: True),
        "rate_short": (1, 16, lambda record, index: record % 2 == 0),
        "rate_mixed": (7, 8, lambda record, index: rng.random() < 0.5),
    }
    cases = []
    for name, (width, count, number) in shapes.items():
        keys = ["b%d" % index for index in range(width)]
        schema_path = folder / (name + ".schema.json")
        leaves = keys + ["unused"] if fault == "null" else keys
        schema_path.write_text(json.dumps({"r": {key: "leaf" for key in leaves}}))
        warm = rate_record(rng, keys, [number(0, index) for index in range(width)])
        burst = ""
        for record in range(count):
            order = rng.sample(keys, width) if name == "rate_mixed" else keys
            burst += rate_record(rng, order, [number(record, index) for index in range(width)])
        stream_path = folder / (name + ".stream.json")
        stream_path.write_text(json.dumps({"documents": [burst] if fault == "cold" else [warm, burst]}))
        start = len(document_beats(warm.encode("latin-1"))) if fault != "cold" else 0
        TIMED[name] = [Burst(start, count, None)]
        cases.append((name, schema_path, stream_path))
    return cases


# COST CASES
# Bursts whose beats take more than a cycle each by the rate condition. Each
# case is written as a stream of 16-byte beats with tlast set where it says,
# after a warm-up that reads every key into the lookup cache, and its bound
# adds up the cycles that the rate condition gives the burst.
def plan_cycles(beats, steps=0, nulls=0, closes=0, tlasts=0):
    """Cycles for a burst: one a beat, and one for each further step, null,
    second close with a clear leaf and tlast that leaves a record open."""
    return beats + steps + nulls + closes + tlasts


def pad(text):
    return text.ljust(16)


def write_beats(path, beats):
    rows = []
    for text, last in beats:
        data = text.encode("latin-1")
        if len(data) != 16:
            raise RuntimeError("cost case: beat %r is not 16 bytes" % text)
        rows.append(["%032x" % int.from_bytes(data, "little"), "ffff", int(last)])
    path.write_text(json.dumps({"beats": rows}))


def cost_case(name, schema, warm, burst, cycles, chunk_bytes=CHUNK_BYTES, latency=0):
    folder = BUILD / "cost"
    folder.mkdir(parents=True, exist_ok=True)
    schema_path = folder / (name + ".schema.json")
    schema_path.write_text(json.dumps(schema))
    stream_path = folder / (name + ".stream.json")
    write_beats(stream_path, warm + burst)
    TIMED[name] = [Burst(len(warm), None, cycles, latency)]
    if chunk_bytes != CHUNK_BYTES:
        CHUNK_WIDTHS[name] = chunk_bytes
    return name, schema_path, stream_path


def cost_cases():
    cases = []
    record = pad('{"k":1}')
    warm = [(record, True)]

    # Nulls at a close
    for nulls in (1, 3, 10):
        schema = {"k": "leaf"}
        schema.update(("m%d" % index, "leaf") for index in range(nulls))
        cases.append(cost_case("cost_nulls_%d" % nulls, schema, warm, [(record, False)] * 24,
                               plan_cycles(beats=24, nulls=24 * nulls)))
    pair = {"k": "leaf", "m": "leaf"}
    cases.append(cost_case("cost_close_alone", pair, warm, [(pad('{"k":1'), False), (pad("}"), False)] * 12,
                           plan_cycles(beats=24, nulls=12)))
    cases.append(cost_case("cost_empty", pair, warm, [(pad("{}"), False)] * 16,
                           plan_cycles(beats=16, steps=16, nulls=32)))
    twice = pad('{"r":{"k":1}}')
    cases.append(cost_case("cost_close_twice", {"r": {"k": "leaf"}, "m": "leaf"}, [(twice, True)],
                           [(twice, False)] * 16, plan_cycles(beats=16, steps=16, closes=16, nulls=16)))

    # Values of several chunks in one beat
    # Each value beat holds a key and a string that ends in it, and takes a
    # step for each chunk of the string. The 24 keys cycle through the eight
    # cache entries, so every key is read from the trie, once. That costs no
    # cycle of rate, but the trie's read register lies between the key and
    # result queues.
    letters = "abcdefghijklmnopqrstuvwx"
    schema = {letter: "leaf" for letter in letters}
    for chunk_bytes, lengths in ((8, [9]), (4, [5, 6, 7, 8, 9])):
        record = [(pad("{"), False)]
        steps = 0
        for index, letter in enumerate(letters):
            length = lengths[index % len(lengths)]
            end = "}" if letter == letters[-1] else ","
            record.append((pad('"%s":"%s"%s' % (letter, letter * length, end)), False))
            steps += (length + chunk_bytes - 1) // chunk_bytes - 1
        warm = record[:-1] + [(record[-1][0], True)]
        name = "cost_chunks" if chunk_bytes == 8 else "cost_chunks_%d" % chunk_bytes
        cases.append(cost_case(name, schema, warm, record * 2, plan_cycles(beats=50, steps=2 * steps), chunk_bytes,
                               latency=1))

    # A value that goes on from the last beat with a part-filled chunk and
    # runs over several chunks in the next, where it ends.
    for chunk_bytes, first, rest in ((8, '{   "a":"abcdefg', 'hijklmnopq"}'), (4, '{       "a":"abc', 'defghijklm"}')):
        record = [(pad(first), False), (pad(rest), False)]
        length = len(first) - first.index(':"') - 2 + len(rest) - 2
        steps = (length + chunk_bytes - 1) // chunk_bytes - 1
        name = "cost_fill" if chunk_bytes == 8 else "cost_fill_%d" % chunk_bytes
        cases.append(cost_case(name, {"a": "leaf"}, [record[0], (record[1][0], True)], record * 12,
                               plan_cycles(beats=24, steps=12 * steps), chunk_bytes))

    # Value pieces that send no token
    # A value fills its chunk in a key's beat and runs on into the next beat
    # by less than a chunk. Each beat holds one step and yields one token, so
    # each must take one cycle: the key's beat sends the full chunk and keeps
    # the rest, and the next beat sends the last chunk with the close.
    keys = ["k%d" % index for index in range(8)]
    record = []
    for index, key in enumerate(keys):
        record.append(((',' if index else '{') + '"%s":"vvvvvvvvv' % key, False))
        record.append((pad('v"}' if index == len(keys) - 1 else 'v"'), False))
    cases.append(cost_case("cost_piece", {key: "leaf" for key in keys}, record[:-1] + [(record[-1][0], True)],
                           record * 4, plan_cycles(beats=64)))
    # The same at CHUNK_BYTES 4, with 5, 6 and 7 value bytes in the key's
    # beat: records of two beats, one key a schema, so that no close emits a
    # null.
    for key in ("kkkkkk", "kkkkk", "kkkk"):
        record = [('{"%s":"%s' % (key, "v" * (11 - len(key))), False), (pad('v"}'), False)]
        cases.append(cost_case("cost_piece_4_%d" % (11 - len(key)), {key: "leaf"}, [record[0], (record[1][0], True)],
                               record * 16, plan_cycles(beats=32), 4))

    # Long strings off and on a chunk edge
    # Records of 11 beats: a known key with a number, then a key with a
    # 150-byte string. The string starts at byte 14 of the first beat, or at
    # byte 0 of the second where the number is 111. The first beat holds two
    # steps and the string one step a chunk, its last chunk with the close.
    # Where the second key is unknown its chunks pass one a cycle as well,
    # and a known key with a number follows the string, so that the record
    # ends in a token and the idle check has cycles to read. Its beat takes
    # one more step.
    string = "".join("abcdefghijklmnopqrstuvwxyz"[index % 26] for index in range(150))
    for chunk_bytes in (8, 4):
        chunks = (150 + chunk_bytes - 1) // chunk_bytes
        for place, number in (("off", "1"), ("edge", "111")):
            for second, schema, tail in (("string", {"k1": "leaf", "k2": "leaf"}, "}"),
                                         ("skip", {"k1": "leaf", "k3": "leaf"}, ',"k3":2}')):
                text = ('{"k1":%s,"k2":"%s"%s' % (number, string, tail)).ljust(176)
                record = [(text[index:index + 16], False) for index in range(0, 176, 16)]
                steps = 2 + chunks + (tail != "}") - 11
                name = "cost_%s_%s" % (second, place) + ("" if chunk_bytes == 8 else "_%d" % chunk_bytes)
                cases.append(cost_case(name, schema, record[:-1] + [(record[-1][0], True)], record * 4,
                                       plan_cycles(beats=44, steps=4 * steps), chunk_bytes))

    # Whole records in tlast beats
    # Documents of 1, 2 and 4 beats, each beat a whole record. A tlast beat
    # that leaves nothing open costs no cycle.
    whole = pad('{"k":1}')
    for size in (1, 2, 4):
        burst = [(whole, (index + 1) % size == 0) for index in range(24)]
        cases.append(cost_case("cost_tlast_%d" % size, {"k": "leaf"}, [(whole, True)], burst, plan_cycles(beats=24)))

    # Records left open by tlast
    # Documents of two beats whose tlast leaves the record open, with the
    # open frames and the leaves still clear as each case says. The tlast
    # costs a cycle and each null of the unwind one more. A burst ends with
    # the malformed pulse, which passes the stack's status register and the
    # partition's where a token passes the token register alone.
    early = {
        # all leaves written, the root open
        "cost_early": ({"a": "leaf", "b": "leaf", "c": "leaf"}, '{"a":1,"b":2,', '"c":3', 1, 0),
        # three open frames, no null
        "cost_early_nested": ({"r": {"s": {"a": "leaf"}}}, '{"r":{"s":{"a":1', "", 2, 0),
        # a null in the inner frame and one in the root
        "cost_early_nulls": ({"r": {"a": "leaf", "b": "leaf", "e": "leaf"}, "d": "leaf"},
                             '{"r":{"a":1,', '"b":2', 1, 2),
        # nulls in the inner frame and the root, none in the frame between
        "cost_early_gap": ({"r": {"a": "leaf", "s": {"b": "leaf", "c": "leaf"}}, "d": "leaf"},
                           '{"r":{"a":1,', '"s":{"b":2', 2, 2),
        # two skipped frames over a root with two clear leaves
        "cost_early_skip": ({"a": "leaf", "b": "leaf"}, '{"zz":{"y":{', '"q":1', 1, 2),
    }
    for name, (schema, first, second, steps, nulls) in early.items():
        document = [(pad(first), False), (pad(second), True)]
        cases.append(cost_case(name, schema, document, document * 12,
                               plan_cycles(beats=24, steps=12 * steps, nulls=12 * nulls, tlasts=12), latency=1))
    return cases


def patched_rtl(patch):
    folder = BUILD / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder)
    result = subprocess.run(["patch", "-p1", "-d", str(BUILD), "-i", str(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("lane: %s does not apply: %s" % (patch, result.stdout + result.stderr))
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=["verilator", "four-state"], default="verilator")
    parser.add_argument("--random", type=int, default=40, help="random cases to add")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", help="run the cases whose name contains this")
    parser.add_argument("--plusarg", action="append", default=[], help="extra +ARG for the harness")
    parser.add_argument("--case", nargs=2, metavar=("SCHEMA", "STREAM"), help="run this pair alone")
    parser.add_argument("--build", type=Path, help="folder for the harness and its runs (build/lane)")
    parser.add_argument("--nested", type=int, default=10, help="two-key step cases to add, each of %d documents"
                        % NESTED_DOCUMENTS)
    parser.add_argument("--fault", choices=["expected", "flat", "cold", "null", "tight", "unchecked"],
                        help="see the checks fail: corrupt the model's stream or open no record in the two-key step "
                             "(two_key cases), leave out the warm-up, add a leaf that no record writes or "
                             "tighten both bounds by a cycle (rate cases), or drop the idle windows (every case)")
    parser.add_argument("--patch", type=Path,
                        help="run on a copy of rtl/ with this patch applied, built in a folder of its own")
    arguments = parser.parse_args()
    global BUILD, RTL_FOLDER
    if arguments.build:
        BUILD = arguments.build.resolve()
    if arguments.patch:
        BUILD = BUILD / "patched"
        RTL_FOLDER = patched_rtl(arguments.patch.resolve())
    if arguments.fault in ("expected", "flat") and not arguments.only:
        arguments.only = "two_key"
    elif arguments.fault in ("cold", "null", "tight") and not arguments.only:
        arguments.only = "rate"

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
    if not arguments.case:
        cases += nested_cases(arguments.nested, arguments.seed, flat=arguments.fault == "flat")
        cases += rate_cases(arguments.seed, arguments.fault)
        cases += cost_cases()
    if arguments.only:
        cases = [case for case in cases if arguments.only in case[0]]
    if not cases:
        raise SystemExit("lane: no case to run")

    runners = {}
    for width in sorted({CHUNK_WIDTHS.get(name, CHUNK_BYTES) for name, _, _ in cases}):
        runners[width] = build(arguments.simulator, width)
    passed = failed = 0
    nested_total = 0
    for name, schema_path, stream_path in cases:
        runner = runners[CHUNK_WIDTHS.get(name, CHUNK_BYTES)]
        try:
            ok, note, nested = run_case(runner, name, schema_path, stream_path, arguments.plusarg, arguments.fault)
        except (RuntimeError, ValueError, StreamError, SchemaError) as error:
            ok, note, nested = False, str(error), None
        print("%-4s %s: %s" % ("PASS" if ok else "FAIL", name, note))
        if name.startswith("two_key"):
            nested_total += nested or 0
        passed += ok
        failed += not ok
    if any(name.startswith("two_key") for name, _, _ in cases):
        print("two-key steps in the two_key cases: %d" % nested_total)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
