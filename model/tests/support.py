import sys
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]
if str(MODEL) not in sys.path:
    sys.path.insert(0, str(MODEL))

from lane import Event, Lane, Token                  # noqa: E402,F401
from trie import build_schema                        # noqa: E402

SKIP = Event("skip")
MALFORMED = Event("malformed")
DEEP = Event("deep")


def value_token(leaf, rep, defn, data, last=1):
    return Token(leaf, rep, defn, len(data), last, int.from_bytes(data, "little"))


def null_token(leaf, rep, defn):
    return Token(leaf, rep, defn, 0, 1, 0)


def aborted_token(leaf, rep, defn):
    return Token(leaf, rep, defn, 15, 1, 0)


def make_lane(schema, chunk_bytes=8):
    if isinstance(schema, dict):
        schema = build_schema(schema)
    return Lane(schema.image, schema.hash_sel, schema.last_leaf, chunk_bytes)


def run_documents(schema, documents, chunk_bytes=8):
    lane = make_lane(schema, chunk_bytes)
    for document in documents:
        lane.push_document(document)
    return lane


def beat(text, keep=None, last=False):
    data = text.ljust(16, b"\0")
    if keep is None:
        keep = (1 << len(text)) - 1
    return data, keep, last


def run_beats(schema, beats, chunk_bytes=8):
    lane = make_lane(schema, chunk_bytes)
    for data, keep, last in beats:
        lane.push_beat(data, keep, last)
    return lane
