#!/usr/bin/env python3
"""Power breakdown of one release from its sign-off power runs and scripts/power_breakdown.tcl."""

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

LEVELS = {"lane": "shr_lane", "top": "shr_top"}
PARTITIONS = 8
REGISTER = re.compile(r"^(SDF|DFF)")
REPAIR = re.compile(r"^(hold|rebuffer|split|load_slew|max_length|max_cap|wire|remap)\d*$")
STAGES = ("6_place", "7_cts", "8_route", "9_final")


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"missing input {path}")
    return path


def read_power_table(path):
    rows = {}
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:6]))
            if len(fields) != 6:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{path} line {number}: unparsed: {line!r}")
    return rows


def read_activity(path):
    activity = {}
    text = need(path).read_text()
    start = text.find("\nforeach {objects setter}")
    if start < 0:
        raise Failure(f"{path}: no step that applies the activity")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(text[:start].splitlines(), 1):
        found = pattern.match(line)
        if not found:
            raise Failure(f"{path} line {number}: unparsed: {line!r}")
        activity[re.sub(r"\\(.)", r"\1", found[1])] = (float(found[2]), float(found[3]))
    return activity


def read_clock_paths(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0] != "instance\tcell\tpin\tsource_kind\tsource\thops":
        raise Failure(f"{path}: unexpected header")
    paths = collections.defaultdict(dict)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[3] not in ("gate", "port", "other", "none") or not fields[5].isdigit():
            raise Failure(f"{path} line {number}: unparsed: {line!r}")
        paths[fields[0]][fields[2]] = (fields[3], fields[4])
    return paths


def read_leakage(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0] != "instance\tcell\tarea_um2\tleakage_w":
        raise Failure(f"{path}: unexpected header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 4:
                raise ValueError
            rows.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
        except ValueError:
            raise Failure(f"{path} line {number}: unparsed: {line!r}")
    return rows


def read_components(path):
    """{instance: master} of a DEF's COMPONENTS section."""
    components, inside = {}, False
    with need(path).open() as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                components[fields[1].replace("\\", "")] = fields[2]
    raise Failure(f"{path}: no complete COMPONENTS section")


def rtl_group(name):
    """Register or gate name with its bit and generate indices folded."""
    if name.startswith("spare_"):
        return "spare cells"
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"\.u_icg$", "", name)


def flavour(cell):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[found[1]] if found else "macro or block"


def physical(name, cell):
    return bool(re.match(r"^(FILLER|TAP|DECAP|PHY_EDGE)", name) or re.match(r"^(FILLER|TAPCELL|DECAP)", cell) or name.startswith("decap_"))


def mw(watts):
    return watts * 1e3


def level_breakdown(key, run, tables, root):
    name = LEVELS[key]
    report = json.loads(need(run / "report.json").read_text())
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        raise Failure(f"{run}/report.json: the power check did not pass")
    figures = {figure: value for figure, value in report["figures"].items() if figure.endswith("_mw") or figure.startswith("workload")}
    for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                   "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if figure not in figures:
            raise Failure(f"{run}/report.json: no figure {figure}")

    signoff_rows = read_power_table(run / "power/instances.tsv")
    rows = read_power_table(tables / "instances.tsv")
    still = read_power_table(tables / "clock_only.tsv")
    if rows.keys() != signoff_rows.keys():
        raise Failure(f"{tables}/instances.tsv names other instances than the sign-off run's")
    total = sum(row[4] for row in rows.values())
    signoff_total = sum(row[4] for row in signoff_rows.values())
    if abs(total - signoff_total) > 1e-3 * signoff_total:
        raise Failure(f"own session gives {mw(total):.4f} mW against the sign-off run's {mw(signoff_total):.4f} mW")

    limits = tomllib.loads(need(root / f"signoff/{name}.limits.toml").read_text())
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    fixed = sum(macro_mw.get(row[0], 0.0) for row in rows.values())
    if abs(mw(total) + fixed - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise Failure(f"instances.tsv {mw(total):.4f} mW and fixed macro power {fixed:.2f} mW do not give power_mw {figures['power_mw']:.4f}")

    groups = {}
    log = need(run / "power/clocks.log").read_text()
    for group, instance in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M):
        groups[instance] = group
    clocks = [(source, float(period) * 1e9, int(count)) for source, period, count in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", log, re.M)]
    if not clocks:
        raise Failure(f"{run}/power/clocks.log names no clock")
    activity = read_activity(run / "activity/activity.tcl")
    paths = read_clock_paths(tables / "clock_paths.tsv")
    macros = {instance: row[0] for instance, row in rows.items() if row[0] in macro_mw or row[0].startswith("fake")}

    def density(pin):
        if pin not in activity:
            raise Failure(f"no activity for {pin}")
        return activity[pin][0]

    clock_hz = max(density(f"{source}") for source, _, _ in clocks if source in activity) / 2

    # CLOCK SPLIT
    icgs = [instance for instance, row in rows.items() if row[0].startswith("ICG")]
    tree = [instance for instance, group in groups.items() if group == "clock" and not rows[instance][0].startswith("ICG")]
    flops = [instance for instance, row in rows.items() if REGISTER.match(row[0])]
    split = {
        "tree buffers, internal": sum(rows[i][1] for i in tree),
        "tree buffers, leakage": sum(rows[i][3] for i in tree),
        "clock nets driven by tree buffers, switching": sum(rows[i][2] for i in tree),
        "clock gates, internal and leakage": sum(rows[i][1] + rows[i][3] for i in icgs),
        "gated clock nets, switching": sum(rows[i][2] for i in icgs),
        "register clock pins, internal": sum(still[i][1] for i in flops),
        "macro clock pins, internal (Liberty)": sum(still[i][1] for i in macros),
    }

    # MACRO CLOCK PINS AND ENABLES
    enables = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
    macro_rows = []
    for instance, cell in sorted(macros.items()):
        pins = paths.get(instance, {})
        edges = {pin: density(f"{instance}.{pin}") for pin in pins}
        if not edges or not sum(edges.values()):
            continue
        for pin, rate in sorted(edges.items()):
            watts = still[instance][1] * rate / sum(edges.values())
            duty = activity[f"{instance}.{enables[pin]}"][1]
            macro_rows.append((instance, cell, pin, enables[pin], rate / 2 / clock_hz, watts, duty, watts * (1 - duty)))

    # REGISTERS BEHIND CLOCK GATES
    behind = collections.Counter()
    sources = collections.Counter()
    for flop in flops:
        kind, source = paths.get(flop, {}).get("CLK", ("none", "-"))
        sources[kind] += 1
        if kind == "gate":
            behind[rtl_group(source)] += 1
    gate_rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for icg in icgs:
        group = rtl_group(icg)
        entry = gate_rows[group]
        clock = density(f"{icg}.CLK")
        entry[0] += 1
        entry[2] += density(f"{icg}.GCLK") / clock if clock else 0.0
        entry[3] += activity[f"{icg}.ENA"][1]
        entry[4] += sum(rows[icg][1:4])
    for group, entry in gate_rows.items():
        entry[1] = behind.get(group, 0)

    # REGISTERS LOADED WITH UNCHANGED DATA
    register_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, ""])
    clocked = idle = 0
    for flop in flops:
        cell = rows[flop][0]
        clock = density(f"{flop}.CLK") / 2
        if clock <= 0:
            continue
        output = next((f"{flop}.{pin}" for pin in ("QN", "Q") if f"{flop}.{pin}" in activity), None)
        if output is None:
            raise Failure(f"no output activity for {flop} ({cell})")
        changes = min(1.0, density(output) / clock)
        clocked += 1
        idle += changes < 0.1
        entry = register_rows[rtl_group(flop)]
        entry[0] += 1
        entry[1] += changes
        entry[2] += still[flop][1] * (1 - changes)
        entry[3] += clock / clock_hz
        kind, source = paths.get(flop, {}).get("CLK", ("none", "-"))
        entry[4] = "gated" if kind == "gate" else "ungated"
    wasted = sum(entry[2] for entry in register_rows.values())

    # REPAIR CELLS BY THE STAGE THAT ADDED THEM
    stages = {stage: read_components(root / f"build/{name}/{stage}.def") for stage in STAGES}
    final = stages["9_final"]
    if missing := rows.keys() - final.keys():
        raise Failure(f"9_final.def lacks {len(missing)} instances of the power run, such as {min(missing)}")
    repair = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for instance in final:
        found = REPAIR.match(instance)
        if not found or instance not in rows:
            continue
        added = next(stage for stage in STAGES if instance in stages[stage])
        entry = repair[(found[1], added)]
        entry[0] += 1
        entry[1] += rows[instance][4]
        entry[2] += rows[instance][3]
    placed = stages["6_place"]
    resized = sum(1 for instance, master in final.items() if instance in placed and placed[instance] != master)

    # LEAKAGE AT SS
    leakage = read_leakage(tables / "leakage_ss.tsv")
    rpt = need(tables / "leakage_ss.rpt").read_text()
    found = re.search(r"^Total\s+\S+\s+\S+\s+(\S+)\s+\S+", rpt, re.M)
    if not found:
        raise Failure(f"{tables}/leakage_ss.rpt has no Total line")
    flavours = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for instance, cell, area, watts in leakage:
        kind = "physical (fill, tap, decap)" if physical(instance, cell) else flavour(cell)
        entry = flavours[kind]
        entry[0] += 1
        entry[1] += area
        entry[2] += watts

    return {
        "name": name, "figures": figures, "fixed_macro_mw": fixed, "instances_mw": mw(total),
        "clock_ghz": clock_hz / 1e9, "split": {part: mw(watts) for part, watts in split.items()},
        "macros": [(*row[:5], mw(row[5]), row[6], mw(row[7])) for row in macro_rows],
        "flops": len(flops), "clock_sources": dict(sources),
        "gates": {group: (entry[0], entry[1], entry[2] / entry[0], entry[3] / entry[0], mw(entry[4])) for group, entry in gate_rows.items()},
        "clocked_flops": clocked, "idle_flops": idle, "unchanged_mw": mw(wasted),
        "registers": sorted(((group, entry[0], entry[4], entry[3] / entry[0], entry[1] / entry[0], mw(entry[2]))
                             for group, entry in register_rows.items()), key=lambda row: -row[5]),
        "repair": sorted((kind, stage, entry[0], mw(entry[1]), mw(entry[2])) for (kind, stage), entry in repair.items()),
        "resized": resized,
        "leakage_ss_mw": mw(float(found[1])),
        "leakage_ss": {kind: (entry[0], entry[1], mw(entry[2])) for kind, entry in sorted(flavours.items())},
    }


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def render(level):
    out = [f"{level['name']}", "-" * len(level["name"]), ""]
    figures = level["figures"]
    out.append(table(["figure", "mW"], [(figure, f"{value:.3f}") for figure, value in figures.items() if figure.endswith("_mw")]))
    out.append(table(["clock part", "mW"], [(part, f"{value:.3f}") for part, value in level["split"].items()]))
    if level["macros"]:
        out.append(table(["macro", "pin", "enable", "enable high", "clock pin mW", "gated by enable, saves mW"],
                         [(row[0], row[2], row[3], f"{row[6]:.3f}", f"{row[5]:.3f}", f"{row[7]:.3f}") for row in level["macros"]]))
    out.append(table(["gate group", "gates", "registers behind", "open share", "ENA high", "gate mW"],
                     [(group, *entry[:2], f"{entry[2]:.3f}", f"{entry[3]:.3f}", f"{entry[4]:.3f}") for group, entry in sorted(level["gates"].items())]))
    out.append(f"registers {level['flops']}, clock sources {level['clock_sources']}, clocked {level['clocked_flops']}, "
               f"output changes in under 10% of clocked cycles {level['idle_flops']}, unchanged-data clock pin power {level['unchanged_mw']:.3f} mW\n")
    out.append(table(["register group", "bits", "clock", "clocked share", "changes per clock", "unchanged-data mW"],
                     [(row[0], row[1], row[2], f"{row[3]:.3f}", f"{row[4]:.3f}", f"{row[5]:.3f}") for row in level["registers"][:12]]))
    out.append(table(["repair cells", "added at", "cells", "power mW", "leakage mW"],
                     [(row[0], row[1], row[2], f"{row[3]:.3f}", f"{row[4]:.4f}") for row in level["repair"]]))
    out.append(f"cells resized between 6_place and 9_final: {level['resized']}\n")
    out.append(f"leakage at SS (report_power Total): {level['leakage_ss_mw']:.3f} mW\n")
    out.append(table(["flavour", "cells", "area um2", "leakage mW"],
                     [(kind, entry[0], f"{entry[1]:.1f}", f"{entry[2]:.4f}") for kind, entry in level["leakage_ss"].items()]))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", type=Path, help="folder with the sign-off power runs lane/ and top/, and tables/")
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()
    try:
        levels = {key: level_breakdown(key, args.runs / key, args.runs / "tables" / key, args.root) for key in LEVELS}
    except (Failure, KeyError, OSError) as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1
    lane, top = levels["lane"]["figures"]["power_mw"], levels["top"]["figures"]["power_mw"]
    print("\n".join(render(level) for level in levels.values()))
    print(f"block: top {top:.3f} mW + {PARTITIONS} x partition {lane:.3f} mW = {top + PARTITIONS * lane:.3f} mW")
    if args.json:
        args.json.write_text(json.dumps(levels, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
