#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SHOWN = 5


# LEF
# A macro's text is compared statement by statement, with its OBS section
# left out, and every difference is listed by the pin or statement it lies in.
def lef_macro(path):
    text = Path(path).read_text()
    found = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not found:
        raise SystemExit(f"footprint: {path} holds no macro")
    body = re.sub(r"^\s*OBS\b.*?^\s*END\s*$", "", found.group(2), flags=re.S | re.M)
    groups = {}
    current = "MACRO"
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            current = f"PIN {words[1]}"
        groups.setdefault(current, []).append(" ".join(words))
    return found.group(1), groups


def compare_lef(base, new):
    base_name, base_groups = lef_macro(base)
    new_name, new_groups = lef_macro(new)
    faults = []
    if base_name != new_name:
        faults.append(f"macro {base_name} is now {new_name}")
    for key in sorted(set(base_groups) | set(new_groups)):
        if base_groups.get(key) != new_groups.get(key):
            faults.append(f"{key} differs")
    pins = sum(1 for key in base_groups if key.startswith("PIN "))
    return faults, f"LEF of {base_name}: {pins} pins, size, class and sites compared, OBS left out"


# DEF
# Components whose master is named are compared by place and orientation,
# and special wiring by the shapes on the named layers.
def def_statements(path, section):
    text = Path(path).read_text()
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        raise SystemExit(f"footprint: {path} has no {section} section")
    return [" ".join(statement.split()) for statement in found.group(1).split(";") if statement.strip()]


def placed_components(path, masters):
    placed = {}
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        if len(words) > 2 and words[2] in masters:
            where = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            placed[words[1]] = (words[2],) + (where.groups() if where else ("unplaced",))
    return placed


def special_shapes(path, layers):
    shapes = set()
    for statement in def_statements(path, "SPECIALNETS"):
        net = statement.split()[1]
        for segment in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b", statement)[1:]:
            words = segment.split()
            if words and words[0] in layers:
                shapes.add((net, " ".join(words)))
    return shapes


def compare_def(base, new, masters, layers):
    faults = []
    base_placed = placed_components(base, masters)
    new_placed = placed_components(new, masters)
    for name in sorted(set(base_placed) | set(new_placed)):
        if base_placed.get(name) != new_placed.get(name):
            faults.append(f"component {name}: {base_placed.get(name)} is now {new_placed.get(name)}")
    base_shapes = special_shapes(base, layers)
    new_shapes = special_shapes(new, layers)
    for net, shape in sorted(base_shapes ^ new_shapes)[:SHOWN]:
        side = "only in the base" if (net, shape) in base_shapes else "only in the new layout"
        faults.append(f"{net} {shape} {side}")
    if base_shapes ^ new_shapes:
        faults.append(f"{len(base_shapes ^ new_shapes)} special shapes differ on {' '.join(layers)}")
    return faults, (f"DEF: {len(base_placed)} components of {' '.join(sorted(masters))} and "
                    f"{len(base_shapes)} special shapes on {' '.join(layers)} compared")


def main():
    parser = argparse.ArgumentParser(description="outline, pins, macro places and mesh of two releases")
    parser.add_argument("--lef", nargs=2, metavar=("BASE", "NEW"))
    parser.add_argument("--def", dest="layouts", nargs=2, metavar=("BASE", "NEW"))
    parser.add_argument("--masters", nargs="*", default=[])
    parser.add_argument("--layers", nargs="*", default=[])
    args = parser.parse_args()
    if not args.lef and not args.layouts:
        parser.error("give --lef, --def or both")

    faults = []
    if args.lef:
        found, text = compare_lef(*args.lef)
        faults += found
        print(text)
    if args.layouts:
        if not args.masters or not args.layers:
            parser.error("--def needs --masters and --layers")
        found, text = compare_def(*args.layouts, set(args.masters), args.layers)
        faults += found
        print(text)
    for fault in faults[:20]:
        print(f"differs: {fault}")
    if faults:
        print(f"footprint: {len(faults)} differences")
        return 1
    print("footprint: equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
