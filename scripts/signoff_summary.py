#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

RUN_PREFIX = "signoff-"


def exit_code(logs, step):
    try:
        return int((logs / f"{step}.exit").read_text().strip())
    except (OSError, ValueError):
        return None


def log_verdict(log):
    try:
        lines = log.read_text(errors="replace").splitlines()
    except OSError:
        return None
    verdicts = [line.split()[1] for line in lines if line.startswith("SIGNOFF ") and len(line.split()) > 1]
    return verdicts[-1] if verdicts else None


# The report and the log's last line must name the same verdict, so that a
# report left from an earlier run is never read as this one's.
def run_verdict(reports, logs, level, step):
    report = reports / level / "report.json"
    try:
        found = json.loads(report.read_text())["verdict"]
    except (OSError, ValueError, KeyError, TypeError):
        return None, f"no verdict in {report}"
    printed = log_verdict(logs / f"{step}.log")
    if printed != found:
        return None, f"{report} says {found}, the run's log {printed or 'none'}"
    return found, ""


def main():
    parser = argparse.ArgumentParser(description="Summarize the steps of make signoff.")
    parser.add_argument("--logs", type=Path, required=True, help="folder of each step's log and exit code")
    parser.add_argument("--reports", type=Path, required=True, help="folder of the sign-off runs")
    parser.add_argument("steps", nargs="+")
    arguments = parser.parse_args()

    passed = failed = 0
    for step in arguments.steps:
        code = exit_code(arguments.logs, step)
        if step.startswith(RUN_PREFIX):
            name = step[len(RUN_PREFIX):]
            verdict, problem = run_verdict(arguments.reports, arguments.logs, name, step)
            good = code == 0 and verdict == "PASS"
            result = f"SIGNOFF {verdict}" if verdict else f"FAIL ({problem})"
        else:
            name = step
            good = code == 0
            result = "PASS" if good else "FAIL"
        if code is None:
            result += ", no exit code"
        elif code:
            result += f", exit {code}"
        print(f"signoff: {name:20s} {result}")
        passed += good
        failed += not good

    print(f"signoff: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
