#!/usr/bin/env python3
import itertools
import json
import random
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
MODEL = ROOT / "model" / "shr_model.py"

sys.path.insert(0, str(ROOT / "model"))
from lane import Event, Lane    # noqa: E402

LANES = 8
BEAT_BYTES = 16
CHUNK_BYTES = 8

BEATS_MAGIC = 0x53485242
TOKENS_MAGIC = 0x53485254
TRIE_MAGIC = 0x53485253

MARK_RECORD = 1
MARK_FLUSH = 2

KIND_TOKEN = 0
KIND_EVENT = {"malformed": 1, "deep": 2, "skip": 3}
KIND_OLD = 4
KIND_NEW = 5


class CaseError(Exception):
    pass


# KEY HASH AND HOME ADDRESS

def bit_reverse(byte):
    return int("{:08b}".format(byte)[::-1], 2)


def rotate24(value, amount):
    amount %= 24
    return ((value << amount) | (value >> (24 - amount))) & 0xFFFFFF


def key_hash(key):
    value = (len(key) & 0xFF) << 8
    for offset, byte in enumerate(key):
        code = byte << 16 | bit_reverse(byte) << 8 | (byte & 0xF) << 4 | byte >> 4
        value ^= rotate24(code, 7 * offset % 24)
    return value


def home_address(hash_value, parent, hash_sel):
    return (hash_value >> (8 * hash_sel) & 0xFF) ^ ((parent & 0xF) << 4 | parent >> 4)


# REFERENCE MODEL

def run_model(*arguments):
    result = subprocess.run([sys.executable, str(MODEL), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise CaseError("model failed: %s" % result.stderr.strip())
    return result.stdout.splitlines()


class Trie:
    """The model's placement of a schema, with each entry tied to its key path."""

    made = 0

    def __init__(self, schema, workdir):
        self.schema = schema
        Trie.made += 1
        path = workdir / ("schema%d.json" % Trie.made)
        path.write_text(json.dumps(schema))
        self.path = path
        self.entries = {}
        config = None
        for line in run_model("entries", str(path)):
            words = line.split()
            if words[0] == "config":
                config = (int(words[1]), int(words[2]))
            else:
                self.entries[int(words[0], 16)] = int(words[1], 16)
        if config is None:
            raise CaseError("model gave no config line")
        self.hash_sel, self.last_leaf = config
        self.address = {}
        self.node = {}
        self._bind(schema, (), 0)

    def _bind(self, tree, path, parent):
        for key, value in tree.items():
            key_path = path + (key,)
            wanted = key_hash(key.encode("latin-1"))
            found = [address for address, word in self.entries.items()
                     if (word >> 2) & 0xFF == parent and (word >> 10) & 0xFFFFFF == wanted]
            if len(found) != 1:
                raise CaseError("no single entry for key %s (hash %06x)" % (".".join(key_path), wanted))
            address = found[0]
            word = self.entries[address]
            home = home_address(wanted, parent, self.hash_sel)
            if (address - home) % 256 > 7:
                raise CaseError("key %s placed %d after its home" % (".".join(key_path), (address - home) % 256))
            self.address[key_path] = address
            self.node[key_path] = (word >> 34) & 0xFF
            inner = value[0] if isinstance(value, list) else value
            if isinstance(inner, dict):
                self._bind(inner, key_path, self.node[key_path])

    def probe(self, key_path):
        parent = self.node[key_path[:-1]] if len(key_path) > 1 else 0
        home = home_address(key_hash(key_path[-1].encode("latin-1")), parent, self.hash_sel)
        return (self.address[key_path] - home) % 256


def stream_json(beats):
    return json.dumps({"beats": [["%032x" % int.from_bytes(data, "little"), "%04x" % keep, int(last)]
                                 for data, keep, last, _ in beats]})


def model_tokens(trie, beats, workdir):
    path = workdir / "stream.json"
    path.write_text(stream_json(beats))
    items = []
    for line in run_model("tokens", str(trie.path), str(path), "--chunk-bytes", str(CHUNK_BYTES)):
        words = line.split()
        if words[0] == "event":
            if words[1] not in KIND_EVENT:
                raise CaseError("unknown model event %r" % line)
            items.append(("event", words[1]))
        elif len(words) == 6:
            leaf, rep, defn, length, last = (int(word, 16) for word in words[:5])
            items.append(("token", (leaf, rep, defn, length, last, int(words[5], 16))))
        else:
            raise CaseError("unparsed model line %r" % line)
    return items


def model_lookups(trie, beats, workdir):
    path = workdir / "stream.json"
    path.write_text(stream_json(beats))
    reads = []
    for line in run_model("lookups", str(trie.path), str(path)):
        words = line.split()
        if len(words) != 4:
            raise CaseError("unparsed lookup line %r" % line)
        reads.append(int(words[3]))
    return reads


# BEATS

def document_beats(text, flush=False, record_marks=()):
    """16-byte beats of one document: tkeep full but on the last beat, tlast on the last."""
    data = text.encode("latin-1")
    beats = []
    for start in range(0, max(len(data), 1), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        beats.append([chunk.ljust(BEAT_BYTES, b"\0"), keep, False, 0])
    beats[-1][2] = True
    for offset in record_marks:
        beats[offset // BEAT_BYTES][3] |= MARK_RECORD
    if flush:
        beats[-1][3] |= MARK_FLUSH
    return [tuple(beat) for beat in beats]


def raw_beats(items):
    beats = []
    for data, keep, last in items:
        beats.append((int(data, 16).to_bytes(BEAT_BYTES, "little"), int(keep, 16), bool(last), 0))
    return beats


def stream_beats(stream):
    if "beats" in stream:
        return raw_beats(stream["beats"])
    beats = []
    flushes = set(stream.get("flush_after", []))
    for number, document in enumerate(stream["documents"]):
        beats.extend(document_beats(document, flush=number in flushes))
    return beats


def value_ends(beats):
    """Beat of the closing quote of every string value, for records whose values are all strings."""
    ends = []
    data = b"".join(beat[0][:bin(beat[1]).count("1")] for beat in beats)
    inside = False
    escaped = False
    for offset, byte in enumerate(data):
        if inside:
            if escaped:
                escaped = False
            elif byte == ord("\\"):
                escaped = True
            elif byte == ord('"'):
                inside = False
                if data[offset + 1:].lstrip(b" \t\r\n")[:1] != b":":
                    ends.append(offset // BEAT_BYTES)
        elif byte == ord('"'):
            inside = True
    return ends


def key_ends(beats):
    """Beat of the closing quote of every key, in document order, for plain generated records."""
    ends = []
    data = b"".join(beat[0][:bin(beat[1]).count("1")] for beat in beats)
    inside = False
    escaped = False
    for offset, byte in enumerate(data):
        if inside:
            if escaped:
                escaped = False
            elif byte == ord("\\"):
                escaped = True
            elif byte == ord('"'):
                inside = False
                rest = data[offset + 1:].lstrip(b" \t\r\n")
                if rest[:1] == b":":
                    ends.append(offset // BEAT_BYTES)
        elif byte == ord('"'):
            inside = True
    return ends


# DATA FILES

def header_comment(name, source):
    return "// Generated by tests/cases/make_cases.py from %s for case %s. Do not edit.\n" % (source, name)


def write_case(name, source, trie, groups, lanes, period=(0, 0)):
    """groups: list of [(address, entry)], one list a group; lanes: per lane (beats, items)."""
    beat_lines = []
    token_lines = []
    for lane, (beats, items) in enumerate(lanes):
        for data, keep, last, mark in beats:
            word = lane << 152 | mark << 148 | int(last) << 144 | keep << 128 | int.from_bytes(data, "little")
            beat_lines.append("%039x" % word)
        for item in items:
            kind, beat, value = item
            if kind == "event":
                word = lane << 124 | KIND_EVENT[value] << 120 | beat << 104
            else:
                leaf, rep, defn, length, last, chunk = value
                code = {"token": KIND_TOKEN, "old": KIND_OLD, "new": KIND_NEW}[kind]
                word = (lane << 124 | code << 120 | beat << 104 | leaf << 96 | rep << 92 | defn << 88
                        | length << 84 | last << 80 | chunk)
            token_lines.append("%032x" % word)
    entry_lines = []
    for group, entries in enumerate(groups):
        for address, entry in entries:
            entry_lines.append("%020x" % (group << 72 | address << 64 | entry))
    period_beats, period_cycles = period
    with open(HERE / ("%s.beats.hex" % name), "w") as out:
        out.write(header_comment(name, source))
        out.write("%039x\n" % (BEATS_MAGIC << 96 | period_cycles << 64 | period_beats << 32 | len(beat_lines)))
        out.write("".join(line + "\n" for line in beat_lines))
    with open(HERE / ("%s.tokens.hex" % name), "w") as out:
        out.write(header_comment(name, source))
        out.write("%032x\n" % (TOKENS_MAGIC << 96 | len(token_lines)))
        out.write("".join(line + "\n" for line in token_lines))
    with open(HERE / ("%s.trie.hex" % name), "w") as out:
        out.write(header_comment(name, source))
        out.write("%020x\n" % (TRIE_MAGIC << 48 | len(entry_lines) << 16 | trie.last_leaf << 8 | trie.hash_sel))
        out.write("".join(line + "\n" for line in entry_lines))
    tokens = sum(1 for _, items in lanes for item in items if item[0] == "token")
    print("%-16s %6d beats %6d tokens %4d entries" % (name, len(beat_lines), tokens, len(entry_lines)))


def plain_items(items):
    return [(kind, 0, value) for kind, value in items]


def all_entries(trie):
    return sorted(trie.entries.items())


def lane_streams(case):
    if "lanes" in case:
        streams = case["lanes"]
        if len(streams) != LANES:
            raise CaseError("a case lists exactly %d lanes" % LANES)
        return streams
    stream = case["every_lane"]
    if not case.get("rotate"):
        return [stream] * LANES
    documents = stream["documents"]
    flushes = stream.get("flush_after", [])
    streams = []
    for lane in range(LANES):
        shift = lane * len(documents) // LANES
        order = documents[shift:] + documents[:shift]
        moved = [(number - shift) % len(documents) for number in flushes]
        streams.append({"documents": order, "flush_after": moved})
    return streams


# CASES FROM JSON

def case_from_json(name, workdir):
    source = "%s.json" % name
    case = json.loads((HERE / source).read_text())
    trie = Trie(case["schema"], workdir)
    lanes = []
    for stream in lane_streams(case):
        beats = stream_beats(stream)
        expect_stream = stream
        if "expect_replace" in case:
            documents = []
            for document in stream["documents"]:
                for old, new in case["expect_replace"].items():
                    if len(old) != len(new):
                        raise CaseError("a replacement must keep the length")
                    document = document.replace(old, new)
                documents.append(document)
            expect_stream = dict(stream, documents=documents)
        items = model_tokens(trie, stream_beats(expect_stream), workdir)
        lanes.append((beats, plain_items(items)))
    groups = [all_entries(trie)]
    for group in case.get("groups", []):
        entries = [(trie.address[tuple(path.split("."))], trie.entries[trie.address[tuple(path.split("."))]])
                   for path in group]
        groups.append(entries)
    if "groups" in case:
        held = {address for group in groups[1:] for address, _ in group}
        groups[0] = [(address, entry) for address, entry in groups[0] if address not in held]
    write_case(name, source, trie, groups, lanes)


# GENERATED CASES

def pad_record(text):
    return text + " " * (-len(text) % BEAT_BYTES)


def distinct_home_keys(count, prefix, rng):
    """Top-level keys of equal length whose home addresses differ under hash byte 0."""
    keys = []
    homes = set()
    alphabet = "abcdefghijklmnopqrstuvwxyz0123456789"
    while len(keys) < count:
        key = prefix + rng.choice(alphabet) + rng.choice(alphabet)
        home = home_address(key_hash(key.encode()), 0, 0)
        if key not in keys and home not in homes:
            keys.append(key)
            homes.add(home)
    return keys


def check_homes(trie, paths):
    for path in paths:
        if trie.probe(path) != 0:
            raise CaseError("key %s is not at its home address" % ".".join(path))


def value_text(rng, length):
    return "".join(rng.choice("abcdefghijklmnopqrstuvwxyz0123456789") for _ in range(length))


def one_token_per_beat(name, beats, items):
    """For records whose values are all strings, as the workload's are."""
    ends = value_ends(beats)
    if len(ends) != sum(1 for kind, _ in items if kind == "token") or len(set(ends)) != len(ends):
        raise CaseError("case %s has a beat with more than one token" % name)


def case_workload(workdir):
    rng = random.Random(7)
    keys = distinct_home_keys(64, "k", rng)
    schema = {key: "leaf" for key in keys}
    trie = Trie(schema, workdir)
    check_homes(trie, [(key,) for key in keys])
    lanes = []
    for lane in range(LANES):
        documents = []
        for _ in range(4):
            order = rng.sample(keys, len(keys))
            pairs = ",".join('"%s":"%s"' % (key, value_text(rng, 7)) for key in order)
            documents.append(pad_record("{%s}\n" % pairs))
        beats = document_beats("".join(documents))
        items = model_tokens(trie, beats, workdir)
        one_token_per_beat("workload", beats, items)
        lanes.append((beats, plain_items(items)))
    write_case("workload", "its workload generator", trie, [all_entries(trie)], lanes)


def rate_case(name, schema, records, workdir, paths):
    """One document of equal records, a record mark on the first beat of each."""
    trie = Trie(schema, workdir)
    check_homes(trie, paths)
    text = ""
    marks = []
    for record in records:
        marks.append(len(text))
        text += record
    beats = document_beats(text, record_marks=marks)
    items = model_tokens(trie, beats, workdir)
    reads = model_lookups(trie, beats, workdir)
    ends = key_ends(beats)
    if len(reads) != len(ends):
        raise CaseError("case %s: %d lookups for %d keys" % (name, len(reads), len(ends)))
    if any(kind == "event" for kind, _ in items):
        raise CaseError("case %s has status events" % name)
    values = value_ends(beats)
    if len(values) != sum(1 for kind, _ in items if kind == "token") or len(set(values)) != len(values):
        raise CaseError("case %s has a beat with more than one token" % name)

    # One key a cycle from the cache when its parent is registered, one trie read a cycle, and
    # every further read one cycle more. Records here hold at most one token a beat.
    cost = [0] * len(beats)
    hits = [0] * len(beats)
    for beat, count in zip(ends, reads):
        if count == 0:
            hits[beat] += 1
            cost[beat] += 0 if hits[beat] == 1 else 1
        else:
            cost[beat] += count
    cycles = [max(1, value) for value in cost]
    record_beats = len(records[0]) // BEAT_BYTES
    per_record = [sum(cycles[start:start + record_beats]) for start in range(0, len(beats), record_beats)]
    steady = per_record[4:]
    if len(set(steady)) != 1:
        raise CaseError("case %s records do not settle to one cost: %s" % (name, per_record))
    lanes = [(beats, plain_items(items))] * LANES
    write_case(name, "its rate generator", trie, [all_entries(trie)], lanes, (record_beats, steady[0]))
    print("%-16s %d cycles a record of %d beats" % (name, steady[0], record_beats))


def chain_groups(prefix):
    """Two groups of eight top-level keys that force a probe chain of eight under every hash byte.

    The first group shares hash bytes 0 and 1, the second hash byte 2, and no two keys share the
    whole hash. Whatever byte the placement selects, one group has a single home for all eight.
    """
    alphabet = "abcdefghijklmnopqrstuvwxyz"
    low = {}
    high = {}
    base = key_hash((prefix + "aaaa").encode())
    codes = {}
    for offset in range(4):
        for letter in alphabet:
            place = len(prefix) + offset
            byte = ord(letter) ^ ord("a")
            # The hash is linear in the key bits, so a key's hash is the base hash with each changed byte's term.
            term = key_hash(bytes(place) + bytes([byte]) + bytes(3 - offset)) ^ key_hash(bytes(len(prefix) + 4))
            codes[offset, letter] = term
    for first in alphabet:
        for second in alphabet:
            partial = base ^ codes[0, first] ^ codes[1, second]
            for third in alphabet:
                inner = partial ^ codes[2, third]
                for fourth in alphabet:
                    value = inner ^ codes[3, fourth]
                    key = prefix + first + second + third + fourth
                    low.setdefault(value & 0xFFFF, {}).setdefault(value, key)
                    high.setdefault(value >> 16, {}).setdefault(value, key)
    for group in (low, high):
        for bucket in group.values():
            for value, key in bucket.items():
                if key_hash(key.encode()) != value:
                    raise CaseError("linear hash shortcut disagrees for %s" % key)
                break
            break
    group_low = max(sorted(low.items()), key=lambda item: len(item[1]))[1]
    group_high = max(sorted(high.items()), key=lambda item: len(item[1]))[1]
    if len(group_low) < 8 or len(group_high) < 8:
        raise CaseError("no probe chain of eight for prefix %s" % prefix)
    first_group = [group_low[value] for value in sorted(group_low)[:8]]
    second_group = [group_high[value] for value in sorted(group_high)[:8] if group_high[value] not in first_group][:8]
    return first_group, second_group


def chain_length(trie, keys):
    return max(trie.probe((key,)) for key in keys)


def case_rate(workdir):
    rng = random.Random(11)
    leaves = ["b%d" % number for number in range(7)]
    schema = {"r": {leaf: "leaf" for leaf in leaves}}
    records = []
    for _ in range(40):
        pairs = ",".join('"%s":"%s"' % (leaf, value_text(rng, 8)) for leaf in leaves)
        records.append(pad_record('{"r":{%s}}\n' % pairs))
    rate_case("rate_warm", schema, records, workdir, [("r",)] + [("r", leaf) for leaf in leaves])

    # Eight interior nodes with one leaf each touch sixteen entries a record, twice the cache.
    outer = ["a%d" % number for number in range(8)]
    schema = {name: {"c": "leaf"} for name in outer}
    records = []
    for _ in range(30):
        pairs = ",".join('"%s":{"c":"%s"}' % (name, value_text(rng, 2)) for name in outer)
        records.append(pad_record("{%s}\n" % pairs))
    rate_case("rate_cold", schema, records, workdir, [])

    # Sixteen keys in a cycle miss the cache every time, and one group lies on a chain of eight.
    first, second = chain_groups("pr_")
    keys = first + second
    schema = {key: "leaf" for key in keys}
    records = []
    for _ in range(20):
        pairs = ",".join('"%s":"%s"' % (key, value_text(rng, 3)) for key in keys)
        records.append(pad_record("{%s}\n" % pairs))
    trie = Trie(schema, workdir)
    if chain_length(trie, keys) != 7:
        raise CaseError("rate_probe has no chain of eight")
    rate_case("rate_probe", schema, records, workdir, [])


def case_backpressure(workdir):
    rng = random.Random(13)

    leaves = list("abcdefgh")
    schema = {leaf: "leaf" for leaf in leaves}
    trie = Trie(schema, workdir)
    lanes = []
    for lane in range(LANES):
        records = ["{%s}\n" % ",".join('"%s":%d' % (leaf, rng.randrange(100000)) for leaf in leaves)
                   for _ in range(60)]
        beats = document_beats("".join(records))
        lanes.append((beats, plain_items(model_tokens(trie, beats, workdir))))
    write_case("bp_hold", "its backpressure generator", trie, [all_entries(trie)], lanes)

    schema = {"a": ["leaf"], "b": "leaf", "c": "leaf", "d": "leaf", "e": "leaf", "f": "leaf", "g": "leaf",
              "h": "leaf", "i": ["leaf"]}
    trie = Trie(schema, workdir)
    lanes = []
    for lane in range(LANES):
        records = []
        for _ in range(10):
            first = ",".join('"%s"' % value_text(rng, rng.randrange(1, 9)) for _ in range(20))
            second = ",".join(str(rng.randrange(1000)) for _ in range(20))
            records.append('{"a":[%s],"i":[%s]}\n' % (first, second))
        beats = document_beats("".join(records))
        lanes.append((beats, plain_items(model_tokens(trie, beats, workdir))))
    write_case("bp_onebank", "its backpressure generator", trie, [all_entries(trie)], lanes)

    # The burst goes to one column from every lane in turn. Lanes 1 to 7 draw from a generator of
    # their own, so lane 0 and the sustained stream keep their data.
    schema = {"a": ["leaf"]}
    trie = Trie(schema, workdir)
    other_rng = random.Random(31)

    def single_column(count, source, marked):
        text = pad_record('{"a":[')
        marks = []
        for number in range(count):
            marks.append(len(text))
            element = '"%s"' % value_text(source, 7)
            text += (element + ("," if number + 1 < count else "")).ljust(BEAT_BYTES)
        text += pad_record("]}\n")
        beats = document_beats(text, record_marks=marks if marked else ())
        items = model_tokens(trie, beats, workdir)
        one_token_per_beat("single column", beats, items)
        return beats, plain_items(items)

    burst = [single_column(30, rng, True)]
    column = [single_column(3000, rng, False)] + [([], [])] * (LANES - 1)
    burst += [single_column(30, other_rng, True) for _ in range(LANES - 1)]
    write_case("bp_burst", "its backpressure generator", trie, [all_entries(trie)], burst)
    write_case("bp_column", "its backpressure generator", trie, [all_entries(trie)], column)


def case_switch(workdir):
    """A key replaced under traffic: records before the write may use either entry, later ones the new one."""
    rng = random.Random(17)
    trie_old = Trie({"a": "leaf", "old": "leaf"}, workdir)
    trie_new = Trie({"a": "leaf", "new": "leaf"}, workdir)
    check_homes(trie_old, [("a",), ("old",)])
    if trie_old.hash_sel != trie_new.hash_sel:
        raise CaseError("schema_switch needs one hash byte for both schemas")
    hash_sel = trie_old.hash_sel
    taken = set(trie_old.entries)
    new_home = home_address(key_hash(b"new"), 0, hash_sel)
    spare_home = home_address(key_hash(b"spare"), 0, hash_sel)
    if new_home in taken or spare_home in taken or spare_home == new_home:
        raise CaseError("schema_switch: a home address of the added keys is taken")
    new_entry = trie_new.entries[trie_new.address[("new",)]]
    spare_entry = (new_entry & ~(0xFFFFFF << 10) & ~(0xFF << 34)) | key_hash(b"spare") << 10 | 0xEE << 34
    a_address = trie_old.address[("a",)]
    groups = [all_entries(trie_old),
              [(a_address, trie_old.entries[a_address]), (spare_home, spare_entry)],
              [(new_home, new_entry)],
              [(trie_old.address[("old",)], 0)]]
    records = 800
    lanes = []
    for lane in range(LANES):
        beats = []
        for record in range(records):
            text = '{"a":%d,"new":%d}\n' % (rng.randrange(10), rng.randrange(10))
            data, keep, _, mark = document_beats(text)[0]
            beats.append((data, keep, record == records - 1, mark))
        before = model_tokens(trie_old, beats, workdir)
        after = model_tokens(trie_new, beats, workdir)
        old_tokens = [value for kind, value in before if kind == "token"]
        new_tokens = [value for kind, value in after if kind == "token"]
        skips = [value for kind, value in before if kind == "event"]
        if (len(old_tokens) != 2 * records or len(new_tokens) != 2 * records or skips != ["skip"] * records
                or any(kind == "event" for kind, _ in after)):
            raise CaseError("schema_switch records do not give two tokens each")
        items = []
        for record in range(records):
            if old_tokens[2 * record] != new_tokens[2 * record] or old_tokens[2 * record][0] != 0:
                raise CaseError("schema_switch record %d differs on leaf 0" % record)
            items.append(("token", record, old_tokens[2 * record]))
            items.append(("old", record, old_tokens[2 * record + 1]))
            items.append(("new", record, new_tokens[2 * record + 1]))
        lanes.append((beats, items))
    write_case("schema_switch", "its schema switch generator", trie_old, groups, lanes)


def case_splits(workdir):
    schema = {"id": "leaf", "timestamp": "leaf", "msg": "leaf",
              "x_long_key_of_25_bytes_01": "leaf", "b_long_key_of_25_bytes_07": "leaf"}
    trie = Trie(schema, workdir)
    documents = []
    for shift in range(2 * BEAT_BYTES):
        record = ('{"timestamp":"2024-05-0%dT10:11:12.%03dZ","id":%d,"msg":"split \\"%d\\" at %d",'
                  '"b_long_key_of_25_bytes_07":%d,"x_long_key_of_25_bytes_01":"%s"}\n'
                  % (shift % 9, shift, 1000 + shift, shift, shift, shift, "x" * shift))
        documents.append(" " * shift + record)
    case = {"every_lane": {"documents": documents}, "rotate": True}
    lanes = []
    for stream in lane_streams(case):
        beats = stream_beats(stream)
        lanes.append((beats, plain_items(model_tokens(trie, beats, workdir))))
    write_case("parse_splits", "its split generator", trie, [all_entries(trie)], lanes)


def case_probe(workdir):
    """Probes to the end of a chain of eight, and unknown keys that read all eight entries."""
    rng = random.Random(23)
    first, second = chain_groups("key_")
    keys = first + second
    schema = {key: "leaf" for key in keys}
    schema["id"] = "leaf"
    schema["obj"] = {key: "leaf" for key in first[:3]}
    trie = Trie(schema, workdir)
    chain = [key for key in keys if trie.probe((key,)) == 7]
    if not chain:
        raise CaseError("parse_probe has no chain of eight")
    home = home_address(key_hash(chain[0].encode()), 0, trie.hash_sel)
    known = {key_hash(key.encode()) for key in keys}
    unknown = []
    alphabet = "abcdefghijklmnopqrstuvwxyz"
    for number in range(len(alphabet) ** 4):
        key = "key_" + "".join(alphabet[number // len(alphabet) ** place % len(alphabet)] for place in range(4))
        value = key_hash(key.encode())
        if home_address(value, 0, trie.hash_sel) == home and value not in known:
            unknown.append(key)
            if len(unknown) == 3:
                break
    if len(unknown) < 3:
        raise CaseError("parse_probe found no unknown key on the chain")
    documents = []
    for number in range(24):
        order = rng.sample(keys, rng.randrange(3, len(keys)))
        fields = ['"%s":%d' % (key, rng.randrange(1000)) for key in order]
        if number % 3 == 0:
            fields.insert(rng.randrange(len(fields)), '"%s":{"x":[1,2]}' % rng.choice(unknown))
        if number % 4 == 1:
            fields.append('"obj":{%s}' % ",".join('"%s":"%s"' % (key, value_text(rng, 4)) for key in first[:3]))
        fields.append('"id":"%s"' % chain[0])
        documents.append("{%s}\n" % ",".join(fields))
    documents.append('{"%s":1}\n{"%s":2,"%s":3}\n' % (chain[0], unknown[0], unknown[1]))
    case = {"every_lane": {"documents": documents}, "rotate": True}
    lanes = []
    for stream in lane_streams(case):
        beats = stream_beats(stream)
        lanes.append((beats, plain_items(model_tokens(trie, beats, workdir))))
    write_case("parse_probe", "its probe generator", trie, [all_entries(trie)], lanes)


def case_latency(workdir):
    """Traffic for the latency testbench: one lane at a time, so no two tokens meet in the crossbar."""
    rng = random.Random(29)
    keys = ["k%d" % bank for bank in range(8)]
    trie = Trie({key: "leaf" for key in keys}, workdir)
    lanes = []
    for lane in range(LANES):
        order = keys[lane:] + keys[:lane]
        beats = document_beats("{%s}\n" % ",".join('"%s":"%s"' % (key, value_text(rng, 6)) for key in order))
        lanes.append((beats, plain_items(model_tokens(trie, beats, workdir))))
    write_case("latency_pairs", "its latency generator", trie, [all_entries(trie)], lanes)

    # Leaf 0 fills a page of bank 0 with every record. The four bank-0 leaves after it then
    # append at one slot a record, half of the time in the macro that the drain is reading.
    schema = {"a": ["leaf"]}
    for leaf in range(1, 33):
        schema[("b%d" if leaf % 8 == 0 else "x%d") % leaf] = "leaf"
    trie = Trie(schema, workdir)
    records = []
    for _ in range(16):
        values = ",".join('"%s"' % value_text(rng, 7) for _ in range(8))
        tail = ",".join('"b%d":"%s"' % (leaf, value_text(rng, 7)) for leaf in (8, 16, 24, 32))
        records.append('{"a":[%s],%s}\n' % (values, tail))
    beats = document_beats("".join(records))
    lanes = [(beats, plain_items(model_tokens(trie, beats, workdir)))] + [([], [])] * (LANES - 1)
    write_case("latency_collision", "its latency generator", trie, [all_entries(trie)], lanes)


def case_reset(workdir):
    rng = random.Random(19)
    schema = {"ts": "leaf", "level": "leaf", "msg": "leaf", "user": {"id": "leaf", "name": "leaf"},
              "tags": ["leaf"]}
    trie = Trie(schema, workdir)
    for name, count in (("reset_traffic", 300), ("reset_short", 12)):
        lanes = []
        for lane in range(LANES):
            records = []
            for _ in range(count):
                fields = ['"ts":%d' % rng.randrange(10 ** 9), '"level":"%s"' % rng.choice(["info", "warn", "error"])]
                if rng.random() < 0.8:
                    fields.append('"msg":"%s"' % value_text(rng, rng.randrange(0, 24)))
                if rng.random() < 0.7:
                    fields.append('"user":{"id":%d,"name":"%s"}' % (rng.randrange(1000), value_text(rng, 5)))
                if rng.random() < 0.5:
                    fields.append('"tags":[%s]' % ",".join('"%s"' % value_text(rng, 3) for _ in range(rng.randrange(4))))
                rng.shuffle(fields)
                records.append("{%s}\n" % ",".join(fields))
            documents = []
            while records:
                size = rng.randrange(1, 8)
                documents.append("".join(records[:size]))
                records = records[size:]
            beats = stream_beats({"documents": documents})
            items = model_tokens(trie, beats, workdir)
            if any(kind == "event" for kind, _ in items):
                raise CaseError("%s has status events" % name)
            lanes.append((beats, plain_items(items)))
        write_case(name, "its reset generator", trie, [all_entries(trie)], lanes)


# DEEP AND WIDE SCHEMA
# A schema of about 200 leaves with two chains of objects and arrays of objects
# that reach the nesting limit, and records that leave fields out, give nulls,
# empty arrays and skipped parts, with white space that moves every bracket
# across the beat.

def unique_names(rng, count, prefix):
    names = []
    hashes = set()
    while len(names) < count:
        name = prefix + value_text(rng, 3)
        value = key_hash(name.encode())
        if name not in names and value not in hashes:
            names.append(name)
            hashes.add(value)
    return names


def leaf_block(rng, prefix, leaves, objects):
    block = {}
    names = unique_names(rng, leaves + objects, prefix)
    for name in names[:leaves]:
        block[name] = ["leaf"] if rng.random() < 0.15 else "leaf"
    for name in names[leaves:]:
        inner = unique_names(rng, rng.randrange(2, 5), "v")
        block[name] = {key: "leaf" for key in inner}
        if rng.random() < 0.4:
            block[name] = [block[name]]
    items = list(block.items())
    rng.shuffle(items)
    return dict(items)


def spine(rng, prefix, kinds):
    """Nested nodes, O for an object and R for an array of objects, with leaves at every level."""
    if not kinds:
        return None
    names = unique_names(rng, 5, prefix + "%d" % len(kinds))
    node = {}
    for name in names[:rng.randrange(1, 4)]:
        node[name] = "leaf"
    if rng.random() < 0.5:
        node[names[3]] = ["leaf"]
    if len(kinds) > 1 and rng.random() < 0.4:
        node[names[4]] = {"p": "leaf", "q": "leaf"}
    inner = spine(rng, prefix, kinds[1:])
    items = list(node.items())
    if inner is not None:
        items.insert(rng.randrange(len(items) + 1), (prefix + "_next", inner))
    node = dict(items)
    return [node] if kinds[0] == "R" else node


def white(rng):
    return rng.choice([" ", "  ", "\n", " \r\n ", "\t", "   "]) if rng.random() < 0.3 else ""


def scalar_text(rng):
    if rng.random() < 0.35:
        return rng.choice(["0", "-12", "3.5e2", "123456789012", "true", "false", "77"])
    pieces = []
    for _ in range(rng.randrange(0, 10)):
        pieces.append(rng.choice(["a", "b", "7", " ", "{", "}", "[", "]", ":", ",", "\\\"", "\\\\", "\\n",
                                  "\\u00e9", "x"]))
    return '"%s"' % "".join(pieces)


def record_text(rng, schema_value, level):
    """JSON text for one value of a schema node; level counts the containers open around it."""
    if schema_value == "leaf":
        roll = rng.random()
        if roll < 0.05:
            return "null"
        if roll < 0.08 and level <= 13:
            return '{"q":1}'
        return scalar_text(rng)
    if schema_value == ["leaf"]:
        if rng.random() < 0.1:
            return scalar_text(rng)
        elements = [scalar_text(rng) for _ in range(rng.choice([0, 1, 1, 2, 3]))]
        return "[" + white(rng) + ("," + white(rng)).join(elements) + white(rng) + "]"
    if isinstance(schema_value, list):
        if rng.random() < 0.03:
            return "7"
        count = rng.choice([0, 1, 1, 2, 2])
        elements = [record_text(rng, schema_value[0], level + 1) for _ in range(count)]
        return "[" + white(rng) + ("," + white(rng)).join(elements) + white(rng) + "]"
    if rng.random() < 0.03:
        return "null"
    fields = []
    for key, value in schema_value.items():
        if rng.random() < 0.2:
            continue
        fields.append('"%s"%s:%s%s' % (key, white(rng), white(rng), record_text(rng, value, level + 1)))
        if value == "leaf" and rng.random() < 0.02:
            fields.append('"%s":%s' % (key, scalar_text(rng)))
    if level <= 12 and rng.random() < 0.05:
        fields.append('"zz%s":{"a":[1,{"b":"]"}]}' % value_text(rng, 2))
    rng.shuffle(fields)
    return "{" + white(rng) + ("," + white(rng)).join(fields) + white(rng) + "}"


def case_deep(workdir):
    rng = random.Random(37)
    schema = {}
    schema.update(leaf_block(rng, "a", 38, 5))
    schema["deep_one"] = spine(rng, "s", "OOROOROROO")
    schema.update(leaf_block(rng, "b", 24, 4))
    schema["deep_two"] = spine(rng, "t", "ROOROOOROO")
    schema.update(leaf_block(rng, "c", 18, 3))
    trie = Trie(schema, workdir)
    lanes = []
    for lane in range(LANES):
        documents = []
        for _ in range(2):
            records = [white(rng) + record_text(rng, schema, 1) + "\n" for _ in range(rng.randrange(1, 4))]
            documents.append("".join(records))
        beats = stream_beats({"documents": documents})
        items = model_tokens(trie, beats, workdir)
        if any(kind == "event" and value != "skip" for kind, value in items):
            raise CaseError("parse_deep has an error event")
        lanes.append((beats, plain_items(items)))
    write_case("parse_deep", "its deep schema generator", trie, [all_entries(trie)], lanes)
    print("parse_deep       last leaf %d" % trie.last_leaf)


# WIDE SCHEMA
# Leaves up to 245 with arrays of small objects among the highest. The flat
# keys have distinct home addresses, or no placement of 253 entries would keep
# every entry within eight probes. Each record gives every leaf but one of the
# 32 highest top-level leaves, and ends with a value that closes an object and
# the record at once, so that the leaf left out is the only one still clear.

def case_wide(workdir):
    rng = random.Random(53)
    alphabet = "abcdefghijklmnopqrstuvwxyz0123456789"
    candidates = ["w" + "".join(letters) for letters in itertools.product(alphabet, repeat=3)]
    rng.shuffle(candidates)
    homes = {}
    for key in candidates:
        homes.setdefault(home_address(key_hash(key.encode()), 0, 0), key)
    flat = [homes[home] for home in sorted(homes)][:220]
    rng.shuffle(flat)
    sizes = {"r0": 5, "r1": 5, "r2": 4, "r3": 4, "r4": 4, "r5": 3}
    schema = {}
    for key in flat[:200]:
        schema[key] = "leaf"
    for name in ("r0", "r1", "r2"):
        schema[name] = [{"e%d" % field: "leaf" for field in range(sizes[name])}]
    for key in flat[200:]:
        schema[key] = "leaf"
    for name in ("r3", "r4", "r5"):
        schema[name] = [{"e%d" % field: "leaf" for field in range(sizes[name])}]
    schema["tail"] = {"t": "leaf"}
    trie = Trie(schema, workdir)
    top_leaves = [key for key in flat[200:][::-1] + flat[:200][::-1]][:32]
    records = []
    for left_out in top_leaves:
        fields = ['"%s":%d' % (key, rng.randrange(1000)) for key in flat if key != left_out]
        for name, size in sizes.items():
            elements = []
            for _ in range(rng.choice([1, 2, 2])):
                inner = ['"e%d":"%s"' % (field, value_text(rng, 2)) for field in range(size)]
                rng.shuffle(inner)
                elements.append("{%s}" % ",".join(inner))
            fields.append('"%s":[%s]' % (name, ",".join(elements)))
        rng.shuffle(fields)
        records.append('{%s,"tail":{"t":"%s"}}\n' % (",".join(fields), value_text(rng, 3)))
    lanes = []
    for lane in range(LANES):
        beats = stream_beats({"documents": ["".join(records[lane::LANES])]})
        lanes.append((beats, plain_items(model_tokens(trie, beats, workdir))))
    write_case("parse_wide", "its wide schema generator", trie, [all_entries(trie)], lanes)


# BEAT EDGES
# A colon or comma as the last separator of a beat, at every position, with
# the value or key in the next beat. Then values that are still open when a
# short or empty tlast beat ends the document.

def to_beat_end(text):
    return text + " " * (-len(text) % BEAT_BYTES)


def case_edges(workdir):
    rng = random.Random(41)
    schema = {"k": "leaf", "s": "leaf", "arr": ["leaf"], "o": {"x": "leaf", "y": "leaf"}}
    trie = Trie(schema, workdir)
    documents = []
    for position in range(BEAT_BYTES):
        text = to_beat_end("{" + " " * ((position - 4) % BEAT_BYTES) + '"k":')
        text += '"v%02d"' % position
        text = to_beat_end(text + " " * ((position - len(text)) % BEAT_BYTES) + ",")
        text += '"arr":[' + " " * ((position - len(text) - 12) % BEAT_BYTES) + '"e%02d",' % position
        text = to_beat_end(text)
        text += '"f"], "o" :' + " " * rng.randrange(4) + "{"
        text = to_beat_end(text + " " * ((position - 3 - len(text)) % BEAT_BYTES) + '"y":')
        text += "%d}}\n" % position
        documents.append([beat for beat in document_beats(text)])
    for count in range(1, 8):
        for text in ('{"s":"' + value_text(rng, 10) + value_text(rng, count),
                     '{"s":"' + value_text(rng, 26) + value_text(rng, count),
                     '{"k":1' + "2" * 9 + "3" * count):
            documents.append(document_beats(text) + document_beats('{"k":"after"}\n'))
    # An empty tlast beat after a value that runs to the end of its beat.
    for text in ('{"s":"abcdefghij', '{"o":{"x":12345', '{"arr":["abc","d'):
        data = text.encode("latin-1")
        documents.append([(data.ljust(BEAT_BYTES, b"\0"), (1 << len(data)) - 1, False, 0),
                          (bytes(BEAT_BYTES), 0, True, 0)] + document_beats('{"k":"after"}\n'))
    lanes = []
    for lane in range(LANES):
        shift = lane * len(documents) // LANES
        beats = [beat for document in documents[shift:] + documents[:shift] for beat in document]
        lanes.append((beats, plain_items(model_tokens(trie, beats, workdir))))
    write_case("parse_edges", "its beat edge generator", trie, [all_entries(trie)], lanes)


# ONE LEAF
# Schemas whose root holds a single leaf, where a value can close its object
# and the record in one step.

def case_one_leaf(workdir):
    shapes = {
        "parse_one_flat": ({"k": "leaf"},
                           ['{"k":"v"}', '{"k":1}', "{}", '{"k":null}', '{"k":[1,2]}', '{"x":1,"k":"y"}',
                            '{"k":"a","k":"b"}', '{"k":{"z":1}}', '{"k":"abcdefghijkl"}', '{"k":""}']),
        "parse_one_nested": ({"a": {"b": "leaf"}},
                             ['{"a":{"b":1}}', '{"a":{"b":"xyz"}}', '{"a":{}}', '{"a":null}', "{}",
                              '{"a":{"b":1},"a":{"b":2}}', '{"a":{"b":[1]}}', '{"a":{"c":1,"b":2}}',
                              '{"a":{"b":"abcdefghij"}}']),
        "parse_one_array": ({"a": ["leaf"]},
                            ['{"a":[1]}', '{"a":["x","y"]}', '{"a":[]}', "{}", '{"a":[[1],2]}', '{"a":5}',
                             '{"a":[{"q":1}]}', '{"a":["abcdefghijk"]}']),
    }
    for name, (schema, records) in shapes.items():
        trie = Trie(schema, workdir)
        lanes = []
        for lane in range(LANES):
            text = ""
            for shift in range(BEAT_BYTES):
                record = records[(shift + lane) % len(records)]
                text += " " * ((shift + 3 * lane) % 5) + record + "\n"
            documents = [text, records[lane % len(records)] + "\n"]
            beats = stream_beats({"documents": documents})
            lanes.append((beats, plain_items(model_tokens(trie, beats, workdir))))
        write_case(name, "its one-leaf generator", trie, [all_entries(trie)], lanes)


# KEYS ONE HASH BIT APART
# For each bit of the key hash, an unknown key whose hash differs from a
# known key's in that bit alone. Each record looks up nine keys that all miss
# the cache, so that each of the pair is looked up while the other is cached,
# and the pair moves one cache entry on with every record.

def neighbour_key(key, bit, free):
    """A key of the same length that differs in the positions free, with the hash one bit away."""
    alphabet = [ord(letter) for letter in "abcdefghijklmnopqrstuvwxyz0123456789"]
    half = len(free) // 2

    def change(positions, choice):
        value = 0
        for position, byte in zip(positions, choice):
            code = byte ^ key[position]
            value ^= rotate24(code << 16 | bit_reverse(code) << 8 | (code & 0xF) << 4 | code >> 4,
                              7 * position % 24)
        return value

    second = {}
    for choice in itertools.product(alphabet, repeat=len(free) - half):
        second.setdefault(change(free[half:], choice), choice)
    for choice in itertools.product(alphabet, repeat=half):
        wanted = change(free[:half], choice) ^ (1 << bit)
        if wanted in second:
            other = bytearray(key)
            for position, byte in zip(free, choice + second[wanted]):
                other[position] = byte
            if key_hash(bytes(other)) != key_hash(key) ^ (1 << bit):
                raise CaseError("hash neighbour of bit %d is wrong" % bit)
            return bytes(other)
    raise CaseError("no hash neighbour for bit %d" % bit)


def case_hash(workdir):
    known = b"hashkey_abcdef"
    schema = {known.decode(): "leaf", "z": "leaf"}
    trie = Trie(schema, workdir)
    free = list(range(8, 14))
    fillers = ["f%d" % number for number in range(1, 8)]
    records = []
    for bit in range(24):
        other = neighbour_key(known, bit, free).decode()
        if other in schema:
            raise CaseError("hash neighbour of bit %d is a schema key" % bit)
        group = []
        for turn in range(8):
            keys = [other] + fillers[:6] + [known.decode(), fillers[6]]
            fields = ['"%s":%d' % (key, turn) for key in keys]
            group.append("{%s}\n" % ",".join(fields))
        records.append(group)
    lanes = []
    for lane in range(LANES):
        order = records[3 * lane:] + records[:3 * lane]
        text = "".join(record for group in order for record in group)
        beats = stream_beats({"documents": [text]})
        lanes.append((beats, plain_items(model_tokens(trie, beats, workdir))))
    write_case("parse_hash", "its hash neighbour generator", trie, [all_entries(trie)], lanes)


# ONE KEY NAME UNDER SEVERAL PARENTS
# Six objects share three key names, and two of the names are top-level keys
# as well, so that a key found in the cache under one parent must not serve
# the same name under another.
#
# Each lane starts with a block for every cache entry. The block puts a key
# of object X in the entry and then has X read from the trie again, followed
# a few cycles later by object Y, so that a link of Y taken from the read
# data of X would be seen. A record then opens Y and a key of that name in
# one beat, which meets the cache with both keys at once. Fillers move the
# cache's replacement on, which the generator follows in a model of its own
# and checks against the reference model's lookups.
#
# Random records follow, of one to three parts, with values short enough to
# put several keys in a beat or long enough to run past it.

class CacheOrder:
    """Entries of the eight-entry lookup cache in replacement order, by key path."""

    def __init__(self):
        self.slots = [None] * 8
        self.next = 0
        self.misses = []

    def look(self, path):
        hit = path in self.slots
        self.misses.append(not hit)
        if not hit:
            self.slots[self.next] = path
            self.next = (self.next + 1) % 8
        return hit


def link_blocks(rng, outer, inner, fillers):
    cache = CacheOrder()
    records = []
    pending = []

    def look(paths, hits):
        for path, hit in zip(paths, hits):
            if cache.look(path) != hit:
                raise CaseError("parse_link: key %s is %s the cache" % (".".join(path), "not in" if hit else "in"))

    # Four blank beats after a record let the lookups of its keys end before
    # the next record's keys arrive.
    def finish(text=None):
        records.append(pad_record(text or "{%s}\n" % ",".join(pending)) + " " * (4 * BEAT_BYTES))
        pending.clear()

    def advance(slot):
        while cache.next != slot:
            name = next(filler for filler in fillers if (filler,) not in cache.slots)
            fillers.remove(name)
            fillers.append(name)
            look([(name,)], [False])
            pending.append('"%s":%d' % (name, rng.randrange(100)))

    def uncached(names, *avoid):
        return next(name for name in names if (name,) not in cache.slots and name not in avoid)

    for slot in range(8):
        advance((slot - 4) % 8)
        first = uncached(outer[slot % len(outer):] + outer[:slot % len(outer)])
        name = inner[slot % len(inner)]
        look([(first,)], [False])
        pending.append('"%s":{}' % first)
        finish()
        advance(slot)
        look([(first,), (first, name)], [True, False])
        pending.append('"%s":{"%s":%d}' % (first, name, rng.randrange(100)))
        advance((slot - 3) % 8)
        finish()
        second = uncached(outer, first)
        if (second, name) in cache.slots:
            raise CaseError("parse_link: the key %s.%s is still cached" % (second, name))
        look([(first,), (second,)], [False, False])
        finish('{"%s":{},%s"%s":{}}\n' % (first, " " * 24, second))
        if cache.slots[slot] != (first, name):
            raise CaseError("parse_link: entry %d lost its key before the test" % slot)
        look([(second,), (second, name)], [True, False])
        opening = '{"%s":{"%s":"' % (second, name)
        finish(opening + value_text(rng, BEAT_BYTES - len(opening) + 6) + '"}}\n')
    return records, cache.misses


def case_link(workdir):
    rng = random.Random(59)
    outer = ["o%d" % number for number in range(6)]
    inner = ["id", "ts", "kv"]
    fillers = ["u%d" % number for number in range(12)]
    schema = {name: {key: "leaf" for key in inner} for name in outer}
    schema.update({"id": "leaf", "ts": "leaf"})
    trie = Trie(schema, workdir)
    lanes = []
    for lane in range(LANES):
        records, misses = link_blocks(rng, outer, inner, list(fillers))
        reads = model_lookups(trie, stream_beats({"documents": ["".join(records)]}), workdir)
        if [count > 0 for count in reads] != misses:
            raise CaseError("parse_link: the cache order differs from the model's lookups")
        for _ in range(20):
            parts = []
            for _ in range(rng.randrange(1, 4)):
                if rng.random() < 0.15:
                    parts.append('"%s":%d' % (rng.choice(["id", "ts"]), rng.randrange(100)))
                    continue
                keys = rng.sample(inner, rng.randrange(1, 3))
                body = ",".join('"%s":"%s"' % (key, value_text(rng, rng.choice([1, 3, 12]))) for key in keys)
                parts.append('"%s":{%s}' % (rng.choice(outer), body))
            records.append("{%s}\n" % ",".join(parts))
        beats = stream_beats({"documents": ["".join(records[:-15]), "".join(records[-15:])]})
        lanes.append((beats, plain_items(model_tokens(trie, beats, workdir))))
    write_case("parse_link", "its shared key generator", trie, [all_entries(trie)], lanes)


# THE ROOT'S RANGE
# The object "big" holds leaves 0 to 223, and its empty value gives their
# nulls, so that a record can write all but one leaf of a wide root in a few
# beats. The sixteen top-level leaves 224 to 239 and "tail" (leaf 240) follow.
#
# In parse_range_clear each record leaves out one of the sixteen and ends
# with a value that closes "tail" and the record at once, so that the leaf
# left out is the only clear one, and its null is the record's last token.
# Lane n sends eight records, which leave out leaf 224 + (2n + k) mod 16 for
# k of 0 to 7, so that every one of the sixteen is left out in four lanes.
#
# parse_range_outside applies CONFIG.last_leaf 114 to a schema whose leaves
# 115 to 119 are top-level keys, so that these lie outside the root's range.
# A record open clears only the root's range, so once such a leaf has a value
# every later record skips it as a duplicate.

def model_tokens_at(trie, beats, last_leaf):
    """The model's tokens with CONFIG.last_leaf other than the schema's."""
    image = [0] * 256
    for address, word in trie.entries.items():
        image[address] = word
    lane = Lane(image, trie.hash_sel, last_leaf, CHUNK_BYTES)
    for data, keep, last, _ in beats:
        lane.push_beat(data, keep, last)
    items = []
    for item in lane.output:
        if isinstance(item, Event):
            items.append(("event", item.name))
        else:
            items.append(("token", (item.leaf, item.rep, item.defn, item.length, item.last, item.chunk)))
    return items


def spread_keys(rng, count, prefix, top):
    """Keys of an object with node number 1 whose homes differ from each other and from the top keys'.

    Without this no placement of a schema that fills the trie keeps every
    entry within eight probes.
    """
    taken = {home_address(key_hash(key.encode()), 0, 0) for key in top}
    alphabet = "abcdefghijklmnopqrstuvwxyz0123456789"
    by_home = {}
    for letters in itertools.product(alphabet, repeat=3):
        key = prefix + "".join(letters)
        home = home_address(key_hash(key.encode()), 1, 0)
        if home not in taken:
            by_home.setdefault(home, key)
    keys = [by_home[home] for home in sorted(by_home)][:count]
    rng.shuffle(keys)
    return keys


def case_range(workdir):
    rng = random.Random(61)
    top = ["w%d" % leaf for leaf in range(224, 240)]
    schema = {"big": {key: "leaf" for key in spread_keys(rng, 224, "b", ["big", "tail"] + top)}}
    schema.update({key: "leaf" for key in top})
    schema["tail"] = {"t": "leaf"}
    trie = Trie(schema, workdir)
    if trie.last_leaf != 240:
        raise CaseError("parse_range has last leaf %d" % trie.last_leaf)

    lanes = []
    per_record = 224 + len(top) + 1
    for lane in range(LANES):
        order = (top[2 * lane:] + top[:2 * lane])[:8]
        text = ""
        for left_out in order:
            fields = ['"%s":%d' % (key, rng.randrange(1000)) for key in top if key != left_out]
            rng.shuffle(fields)
            text += '{"big":{},' + ",".join(fields) + ","
            value = value_text(rng, rng.randrange(1, 4))
            # The value's closing quote and both braces must share a beat.
            while (len(text) + len('"tail":{"t":"') + len(value)) % BEAT_BYTES > BEAT_BYTES - 3:
                text += " "
            text += '"tail":{"t":"%s"}}\n' % value
        beats = stream_beats({"documents": [text]})
        items = model_tokens(trie, beats, workdir)
        tokens = [value for kind, value in items if kind == "token"]
        for number, left_out in enumerate(order):
            if tokens[(number + 1) * per_record - 1] != (int(left_out[1:]), 0, 0, 0, 1, 0):
                raise CaseError("parse_range_clear: record %d does not end with the null of %s" % (number, left_out))
        lanes.append((beats, plain_items(items)))
    write_case("parse_range_clear", "its root range generator", trie, [all_entries(trie)], lanes)

    # The outside case has a schema of its own, with leaves 115 to 119 at the
    # top level, and CONFIG.last_leaf 114.
    top = ["w%d" % leaf for leaf in range(112, 120)]
    schema = {"low": {key: "leaf" for key in spread_keys(rng, 112, "c", ["low"] + top)}}
    schema.update({key: "leaf" for key in top})
    trie = Trie(schema, workdir)
    outside = ["w%d" % leaf for leaf in range(115, 120)]
    lanes = []
    for lane in range(LANES):
        records = []
        for turn in range(3):
            keys = outside[lane % 5:] + outside[:lane % 5] + ["w113"]
            given = keys[:2 + turn] if turn < 2 else keys
            records.append("{%s}" % ",".join('"%s":%d' % (key, rng.randrange(100)) for key in given))
        records.append('{"low":{},"w112":"x"}')
        beats = stream_beats({"documents": ["\n".join(records) + "\n"]})
        items = model_tokens_at(trie, beats, 114)
        for key in outside:
            if sum(1 for kind, value in items if kind == "token" and value[0] == int(key[1:])) != 1:
                raise CaseError("parse_range_outside: leaf %s does not have exactly one value" % key[1:])
        lanes.append((beats, plain_items(items)))
    trie.last_leaf = 114
    write_case("parse_range_outside", "its root range generator", trie, [all_entries(trie)], lanes)


# SCHEMA WRITES UNDER LOOKUPS
# Sixteen keys that miss the cache and probe a chain of eight, so that
# lookups are in flight when the run writes entries and applies CONFIG.

def case_restart(workdir):
    rng = random.Random(47)
    first, second = chain_groups("rs_")
    keys = first + second
    schema = {key: "leaf" for key in keys}
    trie = Trie(schema, workdir)
    if chain_length(trie, keys) != 7:
        raise CaseError("schema_restart has no chain of eight")
    lanes = []
    for lane in range(LANES):
        records = []
        for _ in range(32):
            order = rng.sample(keys, len(keys))
            records.append("{%s}\n" % ",".join('"%s":%d' % (key, rng.randrange(100)) for key in order))
        beats = stream_beats({"documents": ["".join(records[:16]), "".join(records[16:])]})
        lanes.append((beats, plain_items(model_tokens(trie, beats, workdir))))
    write_case("schema_restart", "its schema restart generator", trie, [all_entries(trie)], lanes)


# REGISTER WALKS
# Traffic that sets the status registers while the register walks run. Lanes
# with an odd number send a malformed document, lanes 0, 3 and 6 one nested too
# deep, and lane n skips 2n + 2 keys and elements a pass, and one more where
# the deep array opens as an element of an array, so that a bit or a counter
# read from the wrong lane shows.
WALK_SCHEMA = {"ts": "leaf", "level": "leaf", "msg": "leaf", "user": {"id": "leaf", "name": "leaf"},
               "tags": ["leaf"], "one": "leaf"}


def walk_record(rng, skips):
    fields = ['"ts":%d' % rng.randrange(10 ** 9), '"level":"%s"' % rng.choice(["info", "warn", "error"])]
    if rng.random() < 0.7:
        fields.append('"msg":"%s"' % value_text(rng, rng.randrange(0, 20)))
    if rng.random() < 0.6:
        fields.append('"user":{"id":%d,"name":"%s"}' % (rng.randrange(1000), value_text(rng, 5)))
    if rng.random() < 0.5:
        fields.append('"tags":[%s]' % ",".join('"%s"' % value_text(rng, 3) for _ in range(rng.randrange(4))))
    for _ in range(skips):
        fields.append(rng.choice(['"zz%d":%d' % (rng.randrange(10), rng.randrange(100)), '"one":[1,2]']))
    rng.shuffle(fields)
    return "{%s}\n" % ",".join(fields)


def check_events(name, lane, items, malformed, deep, skips):
    counts = {kind: sum(1 for item in items if item == ("event", kind)) for kind in KIND_EVENT}
    if counts != {"malformed": malformed, "deep": deep, "skip": skips}:
        raise CaseError("%s lane %d gives events %s" % (name, lane, counts))


def case_walk(workdir):
    rng = random.Random(53)
    trie = Trie(WALK_SCHEMA, workdir)
    lanes = []
    for lane in range(LANES):
        documents = []
        for number in range(2 * lane + 2):
            documents.append("".join(walk_record(rng, 1 if record == number % 3 else 0) for record in range(3)))
        if lane % 2 == 1:
            documents.insert(1, '{"ts":1,"msg":"cut"]\n')
        if lane % 3 == 0:
            documents.insert(2, '{"tags":[%s%s],"ts":2}\n' % ("[" * 15, "]" * 15))
        beats = stream_beats({"documents": documents})
        items = model_tokens(trie, beats, workdir)
        check_events("walk_traffic", lane, items, lane % 2, int(lane % 3 == 0), 2 * lane + 2 + int(lane % 3 == 0))
        lanes.append((beats, plain_items(items)))
    write_case("walk_traffic", "its register walk generator", trie, [all_entries(trie)], lanes)

    # Every element of the array after the first is skipped, one a field step, and each pass
    # ends with a malformed and a too-deep document in every lane. A pass stays within the
    # testbench's token table, so the run queues the case again until every counter is full.
    trie = Trie({"a": "leaf", "b": ["leaf"]}, workdir)
    lanes = []
    for lane in range(LANES):
        elements = SATURATE_SKIPS + 1
        documents = ['{"a":[%s]}\n' % ",".join(["1"] * elements), '{"a":1}}\n', '{"b":[%s%s]}\n' % ("[" * 15, "]" * 15)]
        beats = stream_beats({"documents": documents})
        items = model_tokens(trie, beats, workdir)
        check_events("walk_saturate", lane, items, 1, 1, SATURATE_SKIPS + 1)
        lanes.append((beats, plain_items(items)))
    write_case("walk_saturate", "its register walk generator", trie, [all_entries(trie)], lanes)


SATURATE_SKIPS = 3960                   # skipped elements a lane a pass, and one at the deep array


JSON_CASES = ["parse_keys", "parse_errors", "parse_shapes", "schema_reset"]
GENERATED = {"workload": case_workload, "rate": case_rate, "backpressure": case_backpressure,
             "schema_switch": case_switch, "parse_splits": case_splits, "parse_probe": case_probe,
             "reset": case_reset, "latency": case_latency, "parse_deep": case_deep, "parse_wide": case_wide,
             "parse_edges": case_edges, "parse_one": case_one_leaf, "parse_hash": case_hash,
             "parse_link": case_link, "parse_range": case_range, "schema_restart": case_restart,
             "walk": case_walk}


def main(names):
    names = names or JSON_CASES + list(GENERATED)
    with tempfile.TemporaryDirectory() as temporary:
        workdir = Path(temporary)
        for name in names:
            if name in JSON_CASES:
                case_from_json(name, workdir)
            elif name in GENERATED:
                GENERATED[name](workdir)
            else:
                raise CaseError("unknown case %s" % name)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except CaseError as error:
        print("make_cases.py: %s" % error, file=sys.stderr)
        sys.exit(1)
