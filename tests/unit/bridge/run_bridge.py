#!/usr/bin/env python3
"""Run the status and command bridge harnesses under hresetn or rst_n pulses alone."""
import argparse
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit" / "bridge"
RTL_FOLDER = ROOT / "rtl"

HARNESSES = {
    "status": ("status_tb", ["sync_cell.sv", "status_bridge.sv"]),
    "command": ("command_tb", ["sync_cell.sv", "cmd_bridge.sv"]),
}

# Clock periods in ns, clk and hclk. None of the pairs is locked, so the
# edges of the two clocks drift through every phase during a run.
CLOCKS = [(1.0246, 2.5), (1.0, 2.4417), (0.98, 2.5), (0.909, 2.5)]
HCLK_PHASE = 0.37
RESETS = ["fabric", "core"]
TIMEOUT = 900
TIGHT_LAG = 4                           # clk cycles, under one round of the snapshot handshake

# Counts that fail a run, and counts that must not be zero.
FAILURES = {
    "status": ["close", "unheld", "nonzero", "stalls"],
    "command": ["close", "unknown", "twice", "late", "overlaps", "bad_okays", "hung"],
}
NEEDED = {
    "status": ["resets", "captures"],
    "command": ["resets", "delivered", "okay"],
}
MISSING = {"resets": "no reset", "captures": "no capture", "delivered": "no delivery", "okay": "no OKAY"}


def build(harness, simulator):
    top, sources = HARNESSES[harness]
    files = [RTL_FOLDER / name for name in sources] + [HERE / (top + ".sv")]
    folder = BUILD / harness
    folder.mkdir(parents=True, exist_ok=True)
    if simulator == "four-state":
        # The four-state simulator's command line is kept with the other tool settings.
        command = os.environ.get("FOUR_STATE_SIM")
        if not command:
            raise SystemExit("bridge: FOUR_STATE_SIM is not set; run this through make unit-bridge")
        listing = folder / "files.f"
        listing.write_text("".join("%s\n" % path for path in files))
        return shlex.split(command) + ["-f", str(listing), "--top", top, "--seed", "1"]
    objects = folder / "obj"
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--top-module", top,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--Mdir", str(objects), "-o", top] + [str(path) for path in files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("bridge: the %s harness did not build" % harness)
    return [str(objects / top)]


def figures(output):
    lines = [line for line in output.splitlines() if line.startswith("figures ")]
    if len(lines) != 1:
        raise ValueError("%d figures lines" % len(lines))
    values = {}
    for word in lines[0].split()[1:]:
        key, _, value = word.partition("=")
        if not value:
            raise ValueError("unparsed word %r" % word)
        values[key] = value
    return values


def run(runner, harness, name, plusargs):
    work = BUILD / "runs" / name
    work.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(runner + plusargs, cwd=work, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, "timed out after %d s" % TIMEOUT
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    try:
        values = figures(output)
        counts = {key: int(values[key]) for key in FAILURES[harness] + NEEDED[harness]}
        margin = float(values["least_margin_ns"])
    except (KeyError, ValueError) as error:
        return False, "no figures (%s), exit %d" % (error, result.returncode)
    problems = ["%d %s" % (counts[key], key) for key in FAILURES[harness] if counts[key]]
    problems += [MISSING[key] for key in NEEDED[harness] if counts[key] == 0]
    verdict = "BRIDGE PASS" in output.splitlines()
    if not problems and (result.returncode != 0 or not verdict):
        problems.append("exit %d, %s" % (result.returncode, "BRIDGE PASS" if verdict else "no BRIDGE PASS"))
    least = "least margin %.3f ns" % margin if counts.get("captures", counts.get("delivered")) else "no margin"
    if harness == "status":
        note = "%d resets, %d captures, %d within a clk period of a change (%s)" % (
            counts["resets"], counts["captures"], counts["close"], least)
    else:
        note = "%d resets, %s commands, %d delivered, %d OKAY, %d within a clk period of a change (%s)" % (
            counts["resets"], values.get("commands", "?"), counts["delivered"], counts["okay"], counts["close"], least)
    if problems:
        note += "; " + ", ".join(problems)
    return not problems, note


def patched_rtl(patch):
    folder = BUILD / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder)
    result = subprocess.run(["patch", "-p1", "-d", str(BUILD), "-i", str(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("bridge: %s does not apply: %s" % (patch, result.stdout + result.stderr))
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=["verilator", "four-state"], default="verilator")
    parser.add_argument("--build", type=Path, help="folder for the harnesses and their runs (build/unit/bridge)")
    parser.add_argument("--pulses", type=int, default=4000, help="reset pulses in each run")
    parser.add_argument("--only", help="run the runs whose name contains this")
    parser.add_argument("--fault", choices=["no_resets", "no_captures", "tight"],
                        help="see the runs fail: give no reset pulse, capture nothing (hresetn held low in the "
                             "status runs, no command issued in the command runs; rst_n runs only), or allow a "
                             "snapshot lag of %d clk cycles (status runs only)" % TIGHT_LAG)
    parser.add_argument("--patch", type=Path,
                        help="run on a copy of rtl/ with this patch applied, built in a folder of its own")
    arguments = parser.parse_args()
    global BUILD, RTL_FOLDER
    if arguments.build:
        BUILD = arguments.build.resolve()
    if arguments.patch:
        BUILD = BUILD / "patched"
        RTL_FOLDER = patched_rtl(arguments.patch.resolve())

    runs = []
    for harness in HARNESSES:
        for reset in RESETS:
            if arguments.fault == "no_captures" and reset != "core":
                continue
            if arguments.fault == "tight" and harness != "status":
                continue
            for clk_ns, hclk_ns in CLOCKS:
                name = "%s_%s_%s_%s" % (harness, reset, clk_ns, hclk_ns)
                plusargs = ["+reset=" + reset, "+clk_ns=%g" % clk_ns, "+hclk_ns=%g" % hclk_ns,
                            "+hclk_phase_ns=%g" % HCLK_PHASE, "+pulses=%d" % arguments.pulses]
                if arguments.fault == "no_resets":
                    plusargs[-1] = "+pulses=0"
                elif arguments.fault == "no_captures":
                    plusargs.append("+fabric_held" if harness == "status" else "+silent")
                elif arguments.fault == "tight":
                    plusargs.append("+lag_cycles=%d" % TIGHT_LAG)
                runs.append((harness, name, plusargs))
    if arguments.only:
        runs = [entry for entry in runs if arguments.only in entry[1]]
    if not runs:
        raise SystemExit("bridge: no run to do")

    runners = {harness: build(harness, arguments.simulator) for harness in sorted({entry[0] for entry in runs})}
    passed = failed = 0
    for harness, name, plusargs in runs:
        ok, note = run(runners[harness], harness, name, plusargs)
        print("%-4s %s: %s" % ("PASS" if ok else "FAIL", name, note), flush=True)
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
