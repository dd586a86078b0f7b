#!/usr/bin/env python3
import argparse
import itertools
import json
import random
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
# No byte code is written beside the imported case generator and harnesses,
# whose folders are kept as they are committed.
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "unit" / "lane"))

import run_lane                                              # noqa: E402
from lane import Event, Lane, document_beats                 # noqa: E402
from shr_model import format_token                           # noqa: E402
from trie import Entry, home_address, key_hash, parse_schema  # noqa: E402

BEAT_BYTES = 16
HASH_SEL = 0
ALPHABET = "abcdefghijklmnopqrstuvwxyz0123456789"
REQUIRED = 1.0                          # beats a cycle while a beat yields at most one token
SHORT_BEATS = 64
LONG_BEATS = 320
MIN_HOME_GAP = 5                        # a run of four entries and the empty address after it


class Failure(Exception):
    pass


@dataclass
class Shape:
    name: str
    text: str
    image: list
    last_leaf: int
    warm: bytes
    bursts: list                        # documents, the shorter first
    reads: set                          # trie reads the model gives each key of the bursts
    beats: list = field(default_factory=list)
    chunk_bytes: int = run_lane.CHUNK_BYTES


# KEYS AND PLACEMENT
def keys_by_home():
    table = {}
    for letters in itertools.product(ALPHABET, repeat=3):
        key = "".join(letters).encode()
        table.setdefault(home_address(key_hash(key), 0, HASH_SEL), []).append(key)
    return table


def spaced_homes(rng, count):
    homes = []
    for home in rng.sample(range(256), 256):
        if all(min((home - other) % 256, (other - home) % 256) >= MIN_HOME_GAP for other in homes):
            homes.append(home)
        if len(homes) == count:
            return homes
    raise Failure("no %d home addresses %d apart" % (count, MIN_HOME_GAP))


def leaf_entry(key, leaf):
    return Entry(valid=1, parent=0, hash=key_hash(key), child=leaf + 1, column=leaf, last=leaf, maxdef=1).encode()


def blocked_image(rng, layout):
    """Keys each behind its count of entries that share its home, placed first free from the home.

    layout holds (entries ahead, found) for each key. The entries ahead are
    leaves numbered above CONFIG.last_leaf, so no record writes them and
    their nulls never fall due. An unknown key is left out of the image, with
    the address after the entries ahead of it empty.
    """
    table = keys_by_home()
    homes = spaced_homes(rng, len(layout))
    image = [0] * 256
    keys = []
    drawn = []
    spare_leaf = sum(1 for _, found in layout if found)
    leaf = 0
    for home, (distance, found) in zip(homes, layout):
        choice = rng.sample(table[home], distance + 1)
        drawn += choice
        for offset, ahead in enumerate(choice[1:]):
            image[(home + offset) % 256] = leaf_entry(ahead, spare_leaf)
            spare_leaf += 1
        if found:
            image[(home + distance) % 256] = leaf_entry(choice[0], leaf)
            leaf += 1
        keys.append(choice[0].decode())
    if len({key_hash(key) for key in drawn}) != len(drawn):
        raise Failure("two drawn keys share a hash")
    return image, keys


# RECORDS
def beat_text(text):
    if len(text) != BEAT_BYTES:
        raise Failure("beat %r is not %d bytes" % (text, BEAT_BYTES))
    return text


def flat_record(keys):
    beats = [beat_text('{"%s":"abcdefg"' % keys[0])]
    beats += [beat_text(',"%s":"abcdefg"' % key) for key in keys[1:-1]]
    beats.append(beat_text(',"%s":"abcde"}\n' % keys[-1]))
    return "".join(beats)


def flat_shape(rng, name, text, count, distance, burst_records):
    image, keys = blocked_image(rng, [(distance, True)] * count)
    record = flat_record(keys)
    bursts = [(record * records).encode() for records in burst_records]
    reads = {0} if count <= 8 else {distance + 1}
    return Shape(name, text, image, count - 1, record.encode(), bursts, reads)


def unknown_shape(rng, name, text, distance):
    image, keys = blocked_image(rng, [(0, True)] + [(distance, False)] * 16)
    known = keys[0]
    unknown = keys[1:]

    def document(beats):
        parts = ['{"%s":"abcdefg"' % known]
        parts += [',"%s":"abcdefg"' % unknown[index % len(unknown)] for index in range(beats - 2)]
        parts.append(',"%s":"abcde"}\n' % unknown[(beats - 2) % len(unknown)])
        return "".join(beat_text(part) for part in parts).encode()

    return Shape(name, text, image, 0, document(32), [document(SHORT_BEATS), document(LONG_BEATS)],
                 {1, distance + 1})


def schema_shape(name, text, schema, record, burst_records, reads, chunk_bytes=run_lane.CHUNK_BYTES):
    placed = parse_schema(json.dumps(schema))
    if placed.hash_sel != HASH_SEL:
        raise Failure("%s: the model placed the schema with hash byte %d" % (name, placed.hash_sel))
    if len(record) % BEAT_BYTES:
        raise Failure("%s: a record of %d bytes does not end a beat" % (name, len(record)))
    bursts = [(record * records).encode() for records in burst_records]
    return Shape(name, text, placed.image, placed.last_leaf, record.encode(), bursts, reads,
                 chunk_bytes=chunk_bytes)


def skip_start_shapes(string):
    """Records of 11 beats, a known key with a number and an unknown key of 1 to 8 bytes with a 150-byte string.

    The unknown key's length moves the string's first byte over every byte
    of a chunk: it starts at byte 13 plus that length of the record.
    """
    shapes = []
    for chunk_bytes in (8, 4):
        for length in range(1, 9):
            start = 13 + length
            record = ('{"kkk":1,"%s":"%s"}' % ("u" * length, string)).ljust(11 * BEAT_BYTES)
            name = "skip_%02d_c%d" % (start, chunk_bytes)
            text = "a known key, then a skipped 150-byte string from byte %d (%d of its beat, %d of a chunk)" % (
                start, start % BEAT_BYTES, start % chunk_bytes)
            shapes.append(schema_shape(name, text, {"kkk": "leaf"}, record, [6, 30], {0}, chunk_bytes))
    return shapes


def all_shapes(seed):
    rng = random.Random(seed)
    shapes = [
        schema_shape("nested_warm", 'one {"a":{"b7":12}} a beat, both keys cached',
                     {"a": {"b7": "leaf"}}, '{"a":{"b7":12}} ', [SHORT_BEATS, LONG_BEATS], {0}),
        flat_shape(rng, "flat_warm", "one key and value a beat, 8 keys cached, at home",
                   8, 0, [SHORT_BEATS // 8, LONG_BEATS // 8]),
    ]
    for distance in range(4):
        shapes.append(flat_shape(rng, "miss_d%d" % distance,
                                 "one key and value a beat, 16 keys missing the cache, %d past home" % distance,
                                 16, distance, [SHORT_BEATS // 16, LONG_BEATS // 16]))
    for distance in range(4):
        shapes.append(unknown_shape(rng, "unknown_d%d" % distance,
                                    "one unknown key and value a beat, 16 keys, behind %d entries" % distance,
                                    distance))
    string = "".join(rng.choice(ALPHABET) for _ in range(150))
    shapes.append(schema_shape("skip_string", "a known key, then an unknown key with a 150-byte string",
                               {"kno": "leaf"}, '{"kno":"abcdefg","xyz":"%s"}' % string, [6, 30], {0}))
    return shapes + skip_start_shapes(string)


# MODEL
def model_run(shape):
    """Tokens and events of the whole stimulus, with the burst beats checked for their shape."""
    lane = Lane(shape.image, HASH_SEL, shape.last_leaf, shape.chunk_bytes)
    documents = [shape.warm] + shape.bursts
    for number, document in enumerate(documents):
        for data, keep, last in document_beats(document):
            tokens_before = len(lane.tokens())
            lookups_before = len(lane.lookups)
            lane.push_beat(data, keep, last)
            if number == 0:
                continue
            if len(lane.tokens()) - tokens_before > 1:
                raise Failure("%s: a burst beat yields %d tokens" % (shape.name, len(lane.tokens()) - tokens_before))
            reads = {lookup.reads for lookup in lane.lookups[lookups_before:]}
            if not reads <= shape.reads:
                raise Failure("%s: a burst key takes %s trie reads in the model, expected %s"
                              % (shape.name, sorted(reads), sorted(shape.reads)))
    if any(isinstance(item, Event) and item.name != "skip" for item in lane.output):
        raise Failure("%s: the model reports an error event" % shape.name)
    lines = []
    for item in lane.output:
        lines.append("event %s" % item.name if isinstance(item, Event) else format_token(item, shape.chunk_bytes))
    return lines


# HARNESS RUN
def stimulus(shape):
    beats = []
    starts = set()
    for number, document in enumerate([shape.warm] + shape.bursts):
        if number:
            starts.add(len(beats))
        beats += document_beats(document)
    holder = type("Placed", (), {"image": shape.image, "hash_sel": HASH_SEL, "last_leaf": shape.last_leaf})
    shape.beats = [len(document_beats(document)) for document in shape.bursts]
    return run_lane.stimulus(holder, beats, starts)


def measure(runner, shape, folder, fault):
    work = folder / shape.name
    work.mkdir(parents=True, exist_ok=True)
    output = work / "output.txt"
    if output.exists():
        output.unlink()
    (work / "stimulus.txt").write_text(stimulus(shape))
    expected = model_run(shape)
    (work / "expected.txt").write_text("\n".join(expected) + "\n")
    command = runner + ["+stimulus=%s" % (work / "stimulus.txt"), "+output=%s" % output]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise Failure("%s: the harness ran past 600 s" % shape.name)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    if fault == "missing" and output.exists():
        output.unlink()
    if fault == "unparsed" and output.exists():
        with open(output, "a") as stream:
            stream.write("burst of nothing\n")
    if result.returncode != 0:
        raise Failure("%s: the harness exited with %d, see %s" % (shape.name, result.returncode, work / "sim.log"))
    if not output.exists():
        raise Failure("%s: the harness left no output %s" % (shape.name, output))
    try:
        tokens, events, figures, nested, bursts, _ = run_lane.split(output.read_text().split("\n"))
        want_tokens, want_events, _, _, _, _ = run_lane.split(expected)
    except ValueError as error:
        raise Failure("%s: %s" % (shape.name, error))
    if figures is None or nested is None:
        raise Failure("%s: the harness output has no cycle or two-key count" % shape.name)
    if tokens != want_tokens:
        index = next(index for index, pair in enumerate(itertools.zip_longest(tokens, want_tokens))
                     if pair[0] != pair[1])
        raise Failure("%s: token %d differs from the model" % (shape.name, index))
    if events != want_events:
        raise Failure("%s: events %s, model %s" % (shape.name, events, want_events))
    if len(bursts) != len(shape.bursts) or [burst[0] for burst in bursts] != shape.beats:
        raise Failure("%s: %d bursts timed, %d sent" % (shape.name, len(bursts), len(shape.bursts)))

    # The longer burst less the shorter one leaves out the pipeline fill and drain.
    (short_beats, short_last, short_token, _), (long_beats, long_last, long_token, _) = bursts
    beats = long_beats - short_beats
    cycles = long_token - short_token
    if beats <= 0 or cycles <= 0 or long_last <= short_last:
        raise Failure("%s: bursts of %d and %d beats give no rate" % (shape.name, short_beats, long_beats))
    return {"shape": shape.name, "layout": shape.text, "chunk_bytes": shape.chunk_bytes, "beats": beats,
            "cycles": cycles,
            "rate": beats / cycles, "rate_by_last_beat": beats / (long_last - short_last),
            "bursts": [list(burst) for burst in bursts]}


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Beats a cycle of lane shapes of at most one token a beat.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "throughput" / "lane")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", help="run the shapes whose name contains this")
    parser.add_argument("--fault", choices=["missing", "unparsed"],
                        help="drop the first shape's harness output, or add an unparsed line to it")
    arguments = parser.parse_args()
    folder = arguments.build.resolve()
    run_lane.BUILD = folder
    shapes = [shape for shape in all_shapes(arguments.seed) if not arguments.only or arguments.only in shape.name]
    if not shapes:
        print("lane-shapes: no shape to run")
        return 1

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True, text=True)
    print("lane-shapes: commit %s, hash byte %d" % (commit.stdout.strip(), HASH_SEL))
    runners = {width: run_lane.build("verilator", width) for width in sorted({shape.chunk_bytes for shape in shapes})}
    results = []
    problems = []
    for number, shape in enumerate(shapes):
        try:
            results.append(measure(runners[shape.chunk_bytes], shape, folder / "runs",
                                   arguments.fault if number == 0 else None))
        except Failure as failure:
            problems.append(str(failure))
            print("FAIL %s" % failure)

    print("%-12s %-88s %5s %6s %6s %8s %8s %8s  %s" % ("shape", "layout", "chunk", "beats", "cycles", "by token",
                                                         "by beat", "required", "result"))
    misses = 0
    for result in results:
        met = result["rate"] >= REQUIRED - 0.0005
        misses += not met
        print("%-12s %-88s %5d %6d %6d %8.3f %8.3f %8.3f  %s" % (result["shape"], result["layout"],
                                                                  result["chunk_bytes"], result["beats"],
                                                                  result["cycles"], result["rate"],
                                                                  result["rate_by_last_beat"], REQUIRED,
                                                                  "met" if met else "MISS"))
    summary = {"commit": commit.stdout.strip(), "hash_sel": HASH_SEL,
               "shapes": results, "problems": problems}
    (folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    if problems:
        print("lane-shapes: FAIL, %d of %d shapes not measured" % (len(problems), len(shapes)))
        return 1
    print("lane-shapes: %d shapes measured, %d below one beat a cycle (listed misses)" % (len(results), misses))
    return 0


if __name__ == "__main__":
    sys.exit(main())
