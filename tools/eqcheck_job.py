#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import string
import sys


def strip_ports(text, top, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("eqcheck_job: module %s not found in the netlist" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit("eqcheck_job: port %s not found in the netlist" % port)
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(
            r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            sys.exit("eqcheck_job: no output declaration of %s" % port)
    return text


def drop_cells(text, masters):
    # Tap and filler cells have no Liberty view and no signal pins.
    for master in masters:
        text = re.sub(r"^\s*%s\s+\S+\s*\(\s*\);\n" % re.escape(master), "", text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--top", default="shr_lane")
    parser.add_argument("--remove", action="append", default=["scan_out"])
    parser.add_argument("--drop", action="append", default=["TAPCELL_ASAP7_75t_R"])
    parser.add_argument("--lib", action="append", required=True)
    options = parser.parse_args()

    folder = os.path.realpath(options.folder)
    if folder != os.path.abspath(options.folder):
        sys.exit("eqcheck_job: %s lies behind a symbolic link" % options.folder)
    inputs = os.path.join(folder, "in")
    if os.path.realpath(options.reference) != os.path.join(inputs, "ref.v"):
        sys.exit("eqcheck_job: the reference must be written to %s/ref.v" % inputs)

    with open(options.netlist) as source:
        text = source.read()
    text = drop_cells(strip_ports(text, options.top, options.remove), options.drop)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)

    stages = os.path.join(inputs, "stages")
    shutil.rmtree(stages, ignore_errors=True)
    shutil.copytree(options.stages, stages)

    with open(options.template) as source:
        job = string.Template(source.read()).substitute(liberty=", ".join(options.lib))
    with open(os.path.join(folder, "job.yaml"), "w") as target:
        target.write(job)


if __name__ == "__main__":
    main()
