#!/usr/bin/env python3
"""Print sign-off's power sources for the top's bump array."""
import argparse
import re
import sys


def m9_straps(def_path):
    """Centre x and y span of each supply net's M9 pin shapes, in um."""
    straps = {"VDD": [], "VSS": []}
    units = None
    net = None
    in_pins = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            found = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
            if found:
                net = found.group(2)
            shape = re.search(r"\+ LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if shape and net in straps:
                straps[net].append([int(value) for value in shape.groups()])
            if placed and net in straps and straps[net] and len(straps[net][-1]) == 4:
                x, y = int(placed.group(1)), int(placed.group(2))
                for box in straps[net]:
                    if len(box) == 4:
                        box[:] = [box[0] + x, box[1] + y, box[2] + x, box[3] + y, "placed"]
    if units is None:
        sys.exit(f"{def_path}: no UNITS line")
    result = {}
    for name, boxes in straps.items():
        if not boxes:
            sys.exit(f"{def_path}: no M9 pin shapes on {name}")
        result[name] = [((box[0] + box[2]) / 2 / units, box[1] / units, box[3] / units) for box in boxes]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--row", type=float, default=None, help="y of one row of bumps, um")
    parser.add_argument("--toml", help="sign-off configuration whose part after the line '# BUMPS' is rewritten")

    arguments = parser.parse_args()

    straps = m9_straps(arguments.def_file)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(arguments.def_file).read())
    if not die:
        sys.exit(f"{arguments.def_file}: no DIEAREA")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(arguments.def_file).read()).group(1))
    arguments.width = int(die.group(3)) / units
    arguments.height = int(die.group(4)) / units
    half = arguments.pad / 2
    # VSS bumps sit half a pitch east of the VDD bumps in every row.
    starts = {"VDD": arguments.pitch / 4, "VSS": 3 * arguments.pitch / 4}
    lines = ["[power]"]
    for name in ("VDD", "VSS"):
        points = []
        x = starts[name]
        while x < arguments.width:
            y = arguments.pitch / 2 if arguments.row is None else arguments.row % arguments.pitch
            while y < arguments.height:
                for centre, bottom, top in straps[name]:
                    if abs(centre - x) <= half:
                        for step in (-half + 1, 0.0, half - 1):
                            if bottom <= y + step <= top:
                                points.append((centre, y + step))
                y += arguments.pitch
            x += arguments.pitch
        if not points:
            sys.exit(f"no M9 strap of {name} lies under a bump")
        cells = ",\n  ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points)
        lines.append(f"sources.{name} = [\n  {cells},\n]")
    table = "\n".join(lines) + "\n"
    if not arguments.toml:
        print(table, end="")
        return
    text = open(arguments.toml).read()
    marker = "# BUMPS\n"
    if marker not in text:
        sys.exit(f"{arguments.toml}: no line '# BUMPS'")
    head = text[:text.index(marker) + len(marker)]
    note = ("# Written by scripts/bump_sources.py (make bump-sources) from the grid: one\n"
            "# point on each M9 strap under a 16 um pad, at its middle and 1 um inside\n"
            "# its edges.\n")
    open(arguments.toml, "w").write(head + note + table)


if __name__ == "__main__":
    main()
