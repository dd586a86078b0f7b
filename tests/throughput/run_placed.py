#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
# No byte code is written beside the imported case generator and harnesses,
# whose folders are kept as they are committed.
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tests" / "period"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_placed                                                      # noqa: E402
from run_period import FIGURE_LINE, Failure, build, judge, rtl_files, setting  # noqa: E402

REQUIRED = 4500                         # tokens per 1,000 cycles


# ONE RUN
def run_one(model, folder, log, trailer, timeout):
    started = time.time()
    problems = []
    with open(log, "w") as output:
        try:
            result = subprocess.run([str(model), "+test=workload"], cwd=folder, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            if result.returncode != 0:
                problems.append("the model exited with %d" % result.returncode)
        except subprocess.TimeoutExpired:
            problems.append("ran past %d s" % timeout)
    lines = log.read_text(errors="replace").splitlines()
    problems += judge(lines, trailer)
    figures = {}
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    if "tokens_per_kcycle" not in figures and not problems:
        problems.append("no FIGURE tokens_per_kcycle line")
    return {"tokens_per_kcycle": figures.get("tokens_per_kcycle"), "seconds": round(time.time() - started, 1),
            "problems": problems, "log": str(log)}


# MAIN
def main():
    parser = argparse.ArgumentParser(description="The workload run on schemas placed first free from each home.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "throughput" / "placed")
    parser.add_argument("--seeds", type=int, default=16, help="seeds 1 to N")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run may take")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--fault", choices=["header"], help="spoil the beat header of seed 1's case")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (Failure, make_placed.PlacementError) as failure:
        print("placed-workload: %s" % failure)
        print("placed-workload: FAIL (the runs did not complete)")
        return 1


def run(arguments):
    if arguments.seeds < 1 or arguments.jobs < 1:
        raise Failure("--seeds and --jobs must be 1 or more")
    trailer = re.compile(setting("PERIOD_TRAILER"))
    folder = arguments.build.resolve()
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True, text=True)
    print("placed-workload: commit %s, %d leaves, hash byte %d, seeds 1 to %d"
          % (commit.stdout.strip(), make_placed.LEAVES, make_placed.HASH_SEL, arguments.seeds), flush=True)

    # CASES
    jobs = [("home", None, ROOT, {})]
    for seed in range(1, arguments.seeds + 1):
        seed_folder = folder / ("seed%d" % seed)
        facts = make_placed.make_case(seed, seed_folder / "tests" / "cases")
        jobs.append(("placed", seed, seed_folder, facts))
    if arguments.fault == "header":
        beats = folder / "seed1" / "tests" / "cases" / "workload.beats.hex"
        lines = beats.read_text().splitlines(keepends=True)
        lines[1] = lines[1].replace("%08x" % make_placed.cases.BEATS_MAGIC, "00000000")
        beats.write_text("".join(lines))

    # BUILD AND RUNS
    # The testbench reads tests/cases/ from its working folder, so each seed
    # runs from its own folder and the repository's own case from the root.
    model = build("rtl", rtl_files(), folder / "model", arguments.build_timeout)
    (folder / "home").mkdir(exist_ok=True)

    def start(job):
        kind, seed, work, facts = job
        log = (folder / "home" if kind == "home" else work) / "workload.log"
        result = run_one(model, work, log, trailer, arguments.timeout)
        return dict(facts, kind=kind, seed=seed, **result)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(start, jobs))

    # REPORT
    print("%-7s %4s %5s %10s %5s %6s %7s %8s  %s" % ("schema", "seed", "draws", "at home", "worst", "reads",
                                                  "tok/kc", "required", "result"))
    for result in results:
        if result["kind"] == "home":
            shape = ("-", "-", "64 of 64", "0", "1.000")
        else:
            shape = (str(result["seed"]), str(result["draws"]), "%d of %d" % (result["at_home"], make_placed.LEAVES),
                     str(result["worst"]), "%.3f" % result["reads_per_key"])
        figure = result["tokens_per_kcycle"]
        if result["problems"]:
            verdict = "FAIL " + "; ".join(result["problems"])
        else:
            verdict = "met" if figure >= REQUIRED else "MISS"
        print("%-7s %4s %5s %10s %5s %6s %7s %8d  %s" % ((result["kind"],) + shape + (figure or "-", REQUIRED, verdict)))
    placed = [result for result in results if result["kind"] == "placed"]
    failed = [result for result in results if result["problems"]]
    (folder / "summary.json").write_text(json.dumps({"commit": commit.stdout.strip(), "runs": results}, indent=1) + "\n")
    if failed:
        print("placed-workload: FAIL, %d of %d runs gave no figure" % (len(failed), len(results)))
        return 1
    figures = [result["tokens_per_kcycle"] for result in placed]
    print("placed-workload: %d seeds, tokens per 1,000 cycles min %d, max %d, mean %.0f, %d under %d (listed miss)"
          % (len(figures), min(figures), max(figures), statistics.mean(figures),
             sum(1 for figure in figures if figure < REQUIRED), REQUIRED))
    return 0


if __name__ == "__main__":
    sys.exit(main())
