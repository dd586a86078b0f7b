#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="the signal pins of a routed DEF, for a floorplan to place again")
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="the release and file named in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        print(f"pin_places: {args.def_file} has no UNITS or PINS section", file=sys.stderr)
        return 1
    scale = float(units.group(1))

    lines = []
    for statement in section.group(1).split(";"):
        words = " ".join(statement.split())
        if not words:
            continue
        name = words.split()[1]
        if "+ SPECIAL" in words:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", words)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", words)
        if len(shapes) != 1 or not place or place.group(4) != "N":
            print(f"pin_places: pin {name} is not one shape placed N: {words}", file=sys.stderr)
            return 1
        layer, x0, y0, x1, y1 = shapes[0]
        status, x, y = place.group(1), int(place.group(2)), int(place.group(3))
        box = [(x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale]
        lines.append(f"{name} {layer} {' '.join(f'{value:.3f}' for value in box)} {status}")

    header = f"# Written by scripts/pin_places.py from {args.source}: name, layer, box in um, status\n"
    Path(args.out).write_text(header + "\n".join(lines) + "\n")
    print(f"pin_places: {len(lines)} signal pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
