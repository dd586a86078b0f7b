import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")
ROW = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+) ")
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+ \d+ \+ SHAPE \S+ \( )(-?\d+) (-?\d+)( \) \( )(-?\d+|\*) (-?\d+|\*)( \).*)$")


# DEF FAULTS
# Both rewrite the DEF line by line and change exactly one line.
def move_cell(args):
    sites = {}
    moved = None
    inside = False
    with open(args.source) as source, open(args.out, "w") as out:
        for line in source:
            row = ROW.match(line)
            if row:
                sites[int(row.group(1))] = int(row.group(2))
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            match = COMPONENT.match(line) if inside and moved is None else None
            if match and wanted(match.group(2), match.group(3), args.instance):
                x, y = int(match.group(4)), int(match.group(5))
                if y not in sites:
                    sys.exit(f"eco_faults: no row at y {y} for {match.group(2)}")
                line = f"{match.group(1)}{x + sites[y]} {y}{match.group(6)}\n"
                moved = (match.group(2), match.group(3), x, x + sites[y], y)
            out.write(line)
    if moved is None:
        sys.exit("eco_faults: no component to move")
    print(f"eco_faults: moved {moved[0]} ({moved[1]}) from x {moved[2]} to {moved[3]} at y {moved[4]}, "
          f"one site, into {args.out}")


def wanted(name, master, instance):
    if instance:
        return name == instance
    return not master.startswith(("FILLER", "DECAP", "TAPCELL"))


def change_special(args):
    changed = None
    net = None
    with open(args.source) as source, open(args.out, "w") as out:
        for line in source:
            words = line.split()
            if len(words) > 1 and words[0] == "-":
                net = words[1]
            match = SEGMENT.match(line)
            if changed is None and match and net == args.net:
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(5) == "*" else int(match.group(5))
                y2 = y1 if match.group(6) == "*" else int(match.group(6))
                if y1 == y2:
                    y1, y2 = y1 + args.offset, y2 + args.offset
                else:
                    x1, x2 = x1 + args.offset, x2 + args.offset
                line = f"{match.group(1)}{x1} {y1}{match.group(4)}{x2} {y2}{match.group(7)}\n"
                changed = (words, line.split())
            out.write(line)
    if changed is None:
        sys.exit(f"eco_faults: no wire segment of {args.net}")
    print(f"eco_faults: {args.net} segment moved by {args.offset} DEF units across its length, into {args.out}")
    print(f"  was: {' '.join(changed[0])}")
    print(f"  now: {' '.join(changed[1])}")


# GDS FAULT
# The first M1 shape of the top cell, a supply rail, is widened by default,
# so that the change lies on exactly one shape of the flat layout.
def alter_m1(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.source)
    cell = layout.cell(args.cell) if args.cell else layout.top_cell()
    if cell is None:
        sys.exit(f"eco_faults: no cell {args.cell}")
    layer = layout.find_layer(19, 0)
    if layer is None:
        sys.exit("eco_faults: no M1 (19/0) in the layout")
    shapes = list(cell.shapes(layer).each())
    if not shapes:
        sys.exit(f"eco_faults: cell {cell.name} has no M1 shape")
    shape = shapes[0]
    before = str(shape)
    grow = int(round(args.grow / layout.dbu))
    if shape.is_path():
        path = shape.path
        path.width = path.width + 2 * grow
        shape.path = path
    else:
        polygon = shape.polygon
        shape.polygon = polygon.sized(grow)
    layout.write(args.out)
    print(f"eco_faults: M1 shape in {cell.name} widened by {args.grow} um a side, into {args.out}")
    print(f"  was: {before}")
    print(f"  now: {shape}")


def main():
    parser = argparse.ArgumentParser(description="write a DEF or GDS with one planted fault")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("move-cell", help="move one component by one site")
    command.add_argument("source")
    command.add_argument("out")
    command.add_argument("--instance", help="component to move (the first logic cell by default)")
    command.set_defaults(run=move_cell)

    command = commands.add_parser("change-special", help="move one special net segment")
    command.add_argument("source")
    command.add_argument("out")
    command.add_argument("--net", default="VDD")
    command.add_argument("--offset", type=int, default=36, help="in DEF units")
    command.set_defaults(run=change_special)

    command = commands.add_parser("alter-m1", help="widen one M1 shape")
    command.add_argument("source")
    command.add_argument("out")
    command.add_argument("--cell", help="cell that holds the shape (the top cell by default)")
    command.add_argument("--grow", type=float, default=0.001, help="um a side")
    command.set_defaults(run=alter_m1)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
