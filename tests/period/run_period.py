#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "scan"))
from run_scan import MACROS, OWN_CELLS, write_models  # noqa: E402

BENCH = "tb/shr_tb.sv"
MODEL_NAME = "bench"
FIGURE_LINE = re.compile(r"FIGURE (\w+) (-?\d+)$")
ERROR_WORDS = re.compile(r"Error|Fatal|Segmentation|Assertion")


class Failure(Exception):
    pass


# SETTINGS FROM THE TOOL LAYER
def setting(name):
    value = os.environ.get(name)
    if not value:
        raise Failure(f"{name} is not set; run this through make bench-period")
    return value


# RUNS AND SOURCES
def listed_runs():
    design = json.loads((ROOT / "designs" / "shr_top.json").read_text())
    runs = []
    for word in design["bench"]["plusargs"]:
        if not word.startswith("+test="):
            raise Failure(f"designs/shr_top.json: bench plusarg {word} is not a +test=NAME")
        runs.append(word[len("+test="):])
    if not runs:
        raise Failure("designs/shr_top.json lists no bench run")
    return runs


def rtl_files():
    design = json.loads((ROOT / "designs" / "shr_top.json").read_text())
    macros = sorted((ROOT / "tb" / "macros").glob("*.v"))
    cells = sorted((ROOT / "tb" / "cells").glob("*.v"))
    return [ROOT / name for name in design["files"]] + macros + cells + [ROOT / BENCH]


def netlist_files(folder, top_netlist, lane_netlist):
    models = write_models(folder / "cells")
    own = [ROOT / name for name in OWN_CELLS + MACROS]
    return [models] + own + [top_netlist, lane_netlist, ROOT / BENCH]


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# BUILD
def build(kind, files, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    for path in files:
        if not path.is_file():
            raise Failure(f"{kind}: source {path} is missing")
    listing = folder / "files.f"
    listing.write_text("\n".join(str(path) for path in files) + "\n")
    objects = folder / "obj"
    model = objects / MODEL_NAME
    if model.exists():
        model.unlink()
    command = [word.format(folder=objects, name=MODEL_NAME, files=listing)
               for word in shlex.split(setting("PERIOD_BUILD"))]
    log = folder / "build.log"
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{kind}: the build ran past {timeout} s, log {log}")
    if result.returncode != 0 or not model.is_file():
        print(log.read_text()[-3000:])
        raise Failure(f"{kind}: the build exited with {result.returncode}, log {log}")
    print(f"period {kind}: built in {time.time() - started:.0f} s, log {log}", flush=True)
    return model


# ONE RUN
def judge(lines, trailer):
    # The last line of the testbench comes before the model's own closing lines.
    bench_lines = list(lines)
    while bench_lines and trailer.search(bench_lines[-1]):
        bench_lines.pop()
    problems = []
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        problems.append(failures[0])
    errors = [line for line in lines if ERROR_WORDS.search(line)]
    if errors:
        problems.append(f"error line: {errors[0]}")
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        last = bench_lines[-1] if bench_lines else "nothing"
        problems.append(f"the last line is {last[:100]!r}, not BENCH PASS")
    return problems


def run_one(job, arguments, trailer):
    kind, model, test, seed, folder = job
    log = folder / (f"{test}.log" if seed is None else f"{test}.seed{seed}.log")
    random_state = []
    if kind == "netlist":
        random_state = [word.format(seed=seed) for word in shlex.split(setting("PERIOD_RANDOM"))]
    command = [str(model)] + random_state + [f"+test={test}"] + arguments.plusargs.split() + \
        [f"+hclk_ns={arguments.hclk}", f"+period_ns={arguments.period}"]
    started = time.time()
    problems = []
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
            if result.returncode != 0:
                problems.append(f"the model exited with {result.returncode}")
        except subprocess.TimeoutExpired:
            problems.append(f"ran past {arguments.timeout} s")
    lines = log.read_text(errors="replace").splitlines()
    problems += judge(lines, trailer)
    figures = {}
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    if "cycles" not in figures and not problems:
        problems.append("no FIGURE cycles line")
    return {"model": kind, "test": test, "seed": seed, "seconds": round(time.time() - started, 1),
            "figures": figures, "problems": problems, "log": str(log)}


# REPORT
def report(results, path, header):
    path.write_text(json.dumps(dict(header, runs=results), indent=1) + "\n")
    names = ["cycles", "tokens_per_kcycle", "single_column_tokens_per_kcycle"]
    print(f"{'model':8s} {'run':13s} {'seed':>4s} {'cycles':>7s} {'tok/kc':>7s} {'single':>7s} {'s':>6s}  result")
    for result in results:
        values = [str(result["figures"].get(name, "")) for name in names]
        verdict = "pass" if not result["problems"] else "FAIL " + "; ".join(result["problems"])
        seed = "-" if result["seed"] is None else str(result["seed"])
        print(f"{result['model']:8s} {result['test']:13s} {seed:>4s} {values[0]:>7s} {values[1]:>7s} "
              f"{values[2]:>7s} {result['seconds']:6.0f}  {verdict}")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Run every listed testbench run at one clock period.")
    parser.add_argument("--period", required=True, help="clk period in ns")
    parser.add_argument("--hclk", default="2.5", help="hclk period in ns")
    parser.add_argument("--plusargs", default="", help="more testbench plusargs, as +hclk_phase_ps=270")
    parser.add_argument("--label", default="", help="word that sets this set of runs apart in its folder name")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--top-netlist", type=Path, help="default: BUILD/shr_top/9_final.v")
    parser.add_argument("--lane-netlist", type=Path, help="default: BUILD/shr_lane/9_final.v")
    parser.add_argument("--models", default="rtl,netlist", help="rtl, netlist or both")
    parser.add_argument("--seeds", default="1", help="random start states of the netlist runs, as 1,2,3")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a run may take")
    parser.add_argument("--build-timeout", type=int, default=1800)
    arguments = parser.parse_args()
    started = time.time()
    try:
        failed, total = run(arguments)
    except Failure as failure:
        print(f"period: {failure}")
        print("period: FAIL (the runs did not complete)")
        print("period: 0 passed, 1 failed")
        return 1
    print(f"period: {time.time() - started:.0f} s")
    print(f"period: {'PASS' if not failed else 'FAIL'}")
    print(f"period: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


def run(arguments):
    for name, value in (("--period", arguments.period), ("--hclk", arguments.hclk)):
        try:
            number = float(value)
        except ValueError:
            raise Failure(f"{name} {value} is not a number")
        if not 0.1 <= number <= 100.0:
            raise Failure(f"{name} {value} ns is outside 0.1 to 100 ns")
    models = arguments.models.split(",")
    if not models or any(kind not in ("rtl", "netlist") for kind in models):
        raise Failure(f"--models {arguments.models}: give rtl, netlist or rtl,netlist")
    try:
        seeds = [int(seed) for seed in arguments.seeds.split(",")]
    except ValueError:
        raise Failure(f"--seeds {arguments.seeds}: give numbers, as 1,2,3")
    if arguments.jobs < 1:
        raise Failure("--jobs must be 1 or more")
    trailer = re.compile(setting("PERIOD_TRAILER"))
    setting("PERIOD_BUILD")
    if "netlist" in models:
        setting("PERIOD_RANDOM")

    build_folder = arguments.build.resolve()
    top_netlist = (arguments.top_netlist or build_folder / "shr_top" / "9_final.v").resolve()
    lane_netlist = (arguments.lane_netlist or build_folder / "shr_lane" / "9_final.v").resolve()
    if "netlist" in models:
        for path in (top_netlist, lane_netlist):
            if not path.is_file():
                raise Failure(f"netlist {path} is missing")
    for word in arguments.plusargs.split():
        if not re.fullmatch(r"\+[\w.=-]+", word) or word.startswith(("+test=", "+period_ns=", "+hclk_ns=")):
            raise Failure(f"--plusargs: {word} is not a further testbench plusarg")
    if not re.fullmatch(r"[\w.-]*", arguments.label):
        raise Failure(f"--label {arguments.label}: give letters, digits, dots and dashes")
    extra = "".join(word.strip("+").replace("=", "") for word in arguments.plusargs.split())
    name = "_".join(filter(None, [f"clk{arguments.period}", f"hclk{arguments.hclk}", extra, arguments.label]))
    folder = build_folder / "period" / name
    tests = listed_runs()
    print(f"period: clk {arguments.period} ns, hclk {arguments.hclk} ns, runs {' '.join(tests)}")

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True, text=True)
    header = {"commit": commit.stdout.strip(), "period_ns": arguments.period, "hclk_ns": arguments.hclk,
              "plusargs": arguments.plusargs, "models": models}
    jobs = []
    if "rtl" in models:
        model = build("rtl", rtl_files(), folder / "rtl", arguments.build_timeout)
        jobs += [("rtl", model, test, None, folder / "rtl") for test in tests]
    if "netlist" in models:
        files = netlist_files(folder / "netlist", top_netlist, lane_netlist)
        header["netlists"] = {str(path): digest(path) for path in (top_netlist, lane_netlist)}
        print(f"period: netlists {top_netlist} and {lane_netlist}, the partition's for all eight partitions")
        model = build("netlist", files, folder / "netlist", arguments.build_timeout)
        jobs += [("netlist", model, test, seed, folder / "netlist") for seed in seeds for test in tests]

    # The longest runs go first, so that the side-by-side runs end close together.
    order = {test: index for index, test in enumerate(["parse", "reset", "workload", "backpressure"])}
    jobs.sort(key=lambda job: (order.get(job[2], len(order)), job[0] != "netlist"))
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run_one(job, arguments, trailer), jobs))
    results.sort(key=lambda result: (models.index(result["model"]), result["seed"] or 0, tests.index(result["test"])))
    report(results, folder / "summary.json", header)
    return sum(1 for result in results if result["problems"]), len(results)


if __name__ == "__main__":
    sys.exit(main())
