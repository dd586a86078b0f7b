#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def moved(path, source):
    return str(Path(source) / path)


def main():
    parser = argparse.ArgumentParser(description="design file of a patched copy of the sources")
    parser.add_argument("design")
    parser.add_argument("source", help="folder that holds the patched copy of rtl/, tb/ and tests/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    source = Path(args.source)
    copied = ("rtl/", "tb/", "tests/")
    missing = []
    for group in (design, design.get("bench", {})):
        for key in ("files", "inc", "data"):
            entries = group.get(key, [])
            for index, entry in enumerate(entries):
                if not entry.startswith(copied):
                    continue
                if not (source / entry).exists():
                    missing.append(entry)
                entries[index] = moved(entry, source)
    if missing:
        print(f"eco_design: not in {source}: {' '.join(missing)}", file=sys.stderr)
        return 1
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
