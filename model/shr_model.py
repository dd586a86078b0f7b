#!/usr/bin/env python3
import argparse
import json
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from bank import Bank, decode_pages                          # noqa: E402
from lane import BEAT_BYTES, Event, Lane, Token, document_beats  # noqa: E402
from trie import SchemaError, parse_schema                   # noqa: E402

LANES = 8
BANKS = 8


class StreamError(Exception):
    pass


# INPUT FILES

def load_schema(path):
    return parse_schema(Path(path).read_text(encoding="utf-8"))


def parse_stream(text):
    try:
        stream = json.loads(text)
    except json.JSONDecodeError as error:
        raise StreamError("stream is not JSON: %s" % error) from None
    if not isinstance(stream, dict) or len(stream) != 1:
        raise StreamError('stream must hold exactly one of "documents" or "beats"')
    if "documents" in stream:
        beats = []
        for document in stream["documents"]:
            if not isinstance(document, str):
                raise StreamError("a document must be a string")
            try:
                beats.extend(document_beats(document.encode("latin-1")))
            except UnicodeEncodeError:
                raise StreamError("document is not latin-1: %r" % document[:40]) from None
        return beats
    if "beats" in stream:
        beats = []
        for beat in stream["beats"]:
            try:
                data, keep, last = beat
                if len(data) != 2 * BEAT_BYTES or len(keep) != 4 or last not in (0, 1):
                    raise ValueError
                beats.append((int(data, 16).to_bytes(BEAT_BYTES, "little"), int(keep, 16), bool(last)))
            except (TypeError, ValueError):
                raise StreamError("bad beat %r" % (beat,)) from None
        return beats
    raise StreamError('stream must hold "documents" or "beats"')


def load_stream(path):
    return parse_stream(Path(path).read_text(encoding="utf-8"))


# LANE AND CLUSTER

def run_lane(schema, beats, chunk_bytes=8, cache_policy="fifo"):
    lane = Lane(schema.image, schema.hash_sel, schema.last_leaf, chunk_bytes, cache_policy)
    for data, keep, last in beats:
        lane.push_beat(data, keep, last)
    return lane


def run_cluster(schema, streams, chunk_bytes=8):
    """One lane model per stream, lane n taking streams[n]."""
    if len(streams) > LANES:
        raise ValueError("at most %d streams" % LANES)
    return [run_lane(schema, beats, chunk_bytes) for beats in streams]


def lane_leaf_sequences(lanes):
    """Tokens by (lane, leaf), in the order the lane sent them.

    This is what a testbench can check at the banks, because the crossbar
    keeps the order per lane and bank but interleaves lanes freely.
    """
    sequences = {}
    for number, lane in enumerate(lanes):
        for token in lane.tokens():
            sequences.setdefault((number, token.leaf), []).append(token)
    return sequences


def round_robin_arrivals(lanes):
    """One legal arrival order per bank: a turn over the lanes, one token each."""
    arrivals = []
    for bank in range(BANKS):
        queues = [[token for token in lane.tokens() if token.bank == bank] for lane in lanes]
        order = []
        while any(queues):
            for number, queue in enumerate(queues):
                if queue:
                    order.append((number, queue.pop(0)))
        arrivals.append(order)
    return arrivals


def build_banks(arrivals, flush_at_end=True):
    """Pages of every bank, from each bank's arrivals.

    An arrival is (lane, token), or the string "flush" for a flush command
    taken at that point of the bank's token order.
    """
    banks = []
    for number, order in enumerate(arrivals):
        bank = Bank(number)
        for item in order:
            if item == "flush":
                bank.flush()
            else:
                bank.append(*item)
        if flush_at_end:
            bank.flush()
        banks.append(bank)
    return banks


def page_sequences(stream, bank):
    """Tokens of one bank's egress stream by (lane, leaf), for comparison with lane_leaf_sequences."""
    sequences = {}
    for page in decode_pages(stream):
        if page["bank"] != bank:
            raise ValueError("page of bank %d on bank %d's egress" % (page["bank"], bank))
        leaf = page["column"] << 3 | bank
        for lane, last, length, rep, defn, value in page["slots"]:
            token = Token(leaf, rep, defn, length, last, value)
            sequences.setdefault((lane, leaf), []).append(token)
    return sequences


# COMMAND LINE

def format_token(token, chunk_bytes):
    return "%02x %x %x %x %x %0*x" % (token.leaf, token.rep, token.defn, token.length,
                                       token.last, 2 * chunk_bytes, token.chunk)


def command_entries(arguments):
    schema = load_schema(arguments.schema)
    for address, word in enumerate(schema.image):
        if word & 1:
            print("%02x %016x" % (address, word))
    print("config %d %d" % (schema.hash_sel, schema.last_leaf))


def command_tokens(arguments):
    schema = load_schema(arguments.schema)
    lane = run_lane(schema, load_stream(arguments.stream), arguments.chunk_bytes)
    for item in lane.output:
        if isinstance(item, Event):
            print("event %s" % item.name)
        else:
            print(format_token(item, arguments.chunk_bytes))


def command_lookups(arguments):
    schema = load_schema(arguments.schema)
    lane = run_lane(schema, load_stream(arguments.stream), cache_policy=arguments.cache)
    for item in lane.lookups:
        address = "--" if item.address is None else "%02x" % item.address
        print("%02x %06x %s %d" % (item.parent, item.hash, address, item.reads))


def command_pages(arguments):
    schema = load_schema(arguments.schema)
    lanes = [Lane(schema.image, schema.hash_sel, schema.last_leaf, arguments.chunk_bytes)
             for _ in range(LANES)]
    for data, keep, last in load_stream(arguments.stream):
        lanes[arguments.lane].push_beat(data, keep, last)
    for bank in build_banks(round_robin_arrivals(lanes)):
        for word, last in bank.words():
            print("%d %016x %d" % (bank.bank, word, last))


def chunk_bytes_argument(text):
    value = int(text)
    if not 4 <= value <= 8:
        raise argparse.ArgumentTypeError("chunk bytes must be 4 to 8")
    return value


def main(argv=None):
    parser = argparse.ArgumentParser(prog="shr_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    entries = commands.add_parser("entries", help="placed trie and CONFIG")
    entries.add_argument("schema")
    entries.set_defaults(run=command_entries)

    tokens = commands.add_parser("tokens", help="tokens and status events of one lane")
    tokens.add_argument("schema")
    tokens.add_argument("stream")
    tokens.add_argument("--chunk-bytes", type=chunk_bytes_argument, default=8)
    tokens.set_defaults(run=command_tokens)

    lookups = commands.add_parser("lookups", help="trie reads per key (advisory)")
    lookups.add_argument("schema")
    lookups.add_argument("stream")
    lookups.add_argument("--cache", choices=("fifo", "lru"), default="fifo")
    lookups.set_defaults(run=command_lookups)

    pages = commands.add_parser("pages", help="egress words of every bank, flushed at the end")
    pages.add_argument("schema")
    pages.add_argument("stream")
    pages.add_argument("--chunk-bytes", type=chunk_bytes_argument, default=8)
    pages.add_argument("--lane", type=int, choices=range(LANES), default=0)
    pages.set_defaults(run=command_pages)

    arguments = parser.parse_args(argv)
    try:
        arguments.run(arguments)
    except BrokenPipeError:
        os.dup2(os.open(os.devnull, os.O_WRONLY), sys.stdout.fileno())
        return 1
    except (SchemaError, StreamError, OSError) as error:
        print("shr_model.py: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
