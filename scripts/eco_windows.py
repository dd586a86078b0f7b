import argparse
import glob
import os
import re
import sys

import klayout.db as db


# WINDOWS
# Each window's GDS keeps every shape that touches the window whole, so a
# long wire reaches far outside it. Cuts are small, so the extent of all
# cuts gives the window to within a cut's size.
CUT_LAYERS = (18, 21, 25, 35, 45, 55, 65, 75, 85)


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in CUT_LAYERS:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                box += region.bbox().to_dtype(layout.dbu)
    if box.empty():
        raise ValueError("%s: no cut to place the window by" % path)
    return box


# CHANGED NETS
def net_points(def_path, names):
    points = {name: [] for name in names}
    section = False
    current = None
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if not section:
                section = bool(re.match(r"NETS \d+ ;", text))
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                current = text.split()[1]
            if current in points:
                for x, y in re.findall(r"\( (-?\d+) (-?\d+)", text):
                    points[current].append((int(x) / 1000.0, int(y) / 1000.0))
            if text.endswith(";"):
                current = None
    missing = [name for name, found in points.items() if not found]
    if missing:
        raise ValueError("%s: no routing found for %s" % (def_path, " ".join(missing)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Sign-off DRC windows that hold the nets an ECO changed")
    parser.add_argument("drc_folder")
    parser.add_argument("eco_def")
    parser.add_argument("nets", help="report of scripts/eco_nets.py")
    args = parser.parse_args()

    names = []
    with open(args.nets) as handle:
        for line in handle:
            if line.startswith("  "):
                names.append(line.strip())
    if not names:
        raise SystemExit("%s lists no nets" % args.nets)
    paths = sorted(glob.glob(os.path.join(args.drc_folder, "window*.gds")))
    if not paths:
        raise SystemExit("%s holds no windows" % args.drc_folder)
    windows = {os.path.basename(path)[:-4]: window_box(path) for path in paths}
    points = net_points(args.eco_def, names)

    covered = 0
    for name in names:
        held = sorted({window for window, box in windows.items()
                       for x, y in points[name] if box.contains(db.DPoint(x, y))})
        if held:
            covered += 1
        print("%s: %s" % (name, ", ".join("%s %s" % (window, windows[window]) for window in held) or "no window"))
    print("%d of %d changed nets have wiring in one of the %d windows" % (covered, len(names), len(windows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
