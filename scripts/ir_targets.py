#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per rail, from each level's sign-off report."""

import argparse
import hashlib
import json
import re
import sys

DROP_LIMIT = 3.0
RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"ir-targets: {message}")


def read_drops(report_path, def_path):
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        fail(f"can't read {report_path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{report_path} holds no ir check")

    # a report of another layout than the one given is stale
    recorded = report.get("inputs", {}).get(def_path)
    try:
        current = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
    except OSError as error:
        fail(f"can't read {def_path}: {error}")
    if recorded != current:
        fail(f"{report_path} was not made from the present {def_path}")

    drops = {}
    for item in check.get("items", []):
        rail = item.get("name", "").removeprefix("drop/")
        match = re.match(r"(\d+(?:\.\d+)?) %", item.get("text", ""))
        if rail in RAILS and match:
            drops[rail] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"{report_path} gives no drop that can be read for {' '.join(missing)}")
    return drops


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "DEF"))
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

levels = [(name, read_drops(report, layout)) for name, report, layout in arguments.level]
total = {rail: sum(drops[rail] for _, drops in levels) for rail in RAILS}

lines = [f"inputs: {' '.join(report + ' ' + layout for _, report, layout in arguments.level)}",
         f"{'level':<10} " + " ".join(f"{rail + ' %':>8}" for rail in RAILS)]
lines += [f"{name:<10} " + " ".join(f"{drops[rail]:>8.3f}" for rail in RAILS) for name, drops in levels]
lines.append(f"{'sum':<10} " + " ".join(f"{total[rail]:>8.3f}" for rail in RAILS))
failed = [f"{rail}: summed drop {total[rail]:.3f}% over {DROP_LIMIT}%" for rail in RAILS if total[rail] > DROP_LIMIT]
lines += failed
lines.append("ir-targets: " + ("FAIL" if failed else "PASS"))
text = "\n".join(lines) + "\n"
open(arguments.out, "w").write(text)
print(text, end="")
sys.exit(1 if failed else 0)
