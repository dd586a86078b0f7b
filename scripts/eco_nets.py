#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys


def read_nets(path):
    nets = {}
    section = False
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not section:
                if re.match(r"NETS \d+ ;", text):
                    section = True
                continue
            if text.startswith("END NETS"):
                break
            statement.append(text)
            if text.endswith(";"):
                record = " ".join(statement)
                statement = []
                match = re.match(r"- (\S+) (.*);$", record)
                if not match:
                    raise ValueError("%s: unparsed net statement: %s" % (path, record[:120]))
                name, body = match.groups()
                routing_at = body.find("+ ROUTED")
                if routing_at < 0:
                    routing_at = body.find("+ FIXED")
                head = body if routing_at < 0 else body[:routing_at]
                route = "" if routing_at < 0 else body[routing_at:]
                pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
                segments = sorted(part.strip() for part in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", route)
                                  if part.strip())
                nets[name] = (tuple(pins), hashlib.sha256("\n".join(segments).encode()).hexdigest())
    if not section:
        raise ValueError("%s: no NETS section" % path)
    if statement:
        raise ValueError("%s: NETS section ends inside a statement" % path)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Nets whose connections or routing differ between two DEF files")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--out")
    parser.add_argument("--expect", help="the nets whose connections may change, one a line")
    args = parser.parse_args()
    base = read_nets(args.base)
    eco = read_nets(args.eco)

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    connected = sorted(name for name in set(base) & set(eco) if base[name][0] != eco[name][0])
    rerouted = sorted(name for name in set(base) & set(eco)
                      if base[name][0] == eco[name][0] and base[name][1] != eco[name][1])

    lines = ["nets: %d in the base, %d in the ECO" % (len(base), len(eco))]
    for label, names in (("added", added), ("removed", removed), ("connections changed", connected),
                         ("rerouted with the same connections", rerouted)):
        lines.append("%s: %d" % (label, len(names)))
        lines.extend("  " + name for name in names)
    report = "\n".join(lines)
    print(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report + "\n")

    if args.expect:
        with open(args.expect) as handle:
            expected = sorted(line.strip() for line in handle if line.strip())
        changed = sorted(added + connected)
        if removed or changed != expected:
            print("FAIL: changed nets differ from %s (only in the layout: %s; only in the list: %s)" % (
                args.expect, sorted(set(changed) - set(expected)), sorted(set(expected) - set(changed))))
            return 1
        print("PASS: the nets with changed connections are those that the stage touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
