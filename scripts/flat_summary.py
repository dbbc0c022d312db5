#!/usr/bin/env python3
"""Table of the flat timing sessions, failing on negative slack that signoff/pending doesn't list."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"flat-timing: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("--pending", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("reports", nargs="+")
arguments = parser.parse_args()

listed = {line.split()[0] for line in read(arguments.pending).splitlines() if line.split()}

number = r"(-?\d+(?:\.\d+)?)"
rows = []
for path in arguments.reports:
    text = read(path)
    session = re.search(r"^mode (\w+), corner (\w+)", text, re.M)
    if session is None:
        fail(f"{path} names no mode and corner")
    row = {"mode": session.group(1), "corner": session.group(2)}
    for check in ("setup", "hold"):
        match = re.search(rf"^{check} wns {number} tns {number}$", text, re.M)
        if match is None:
            fail(f"{path} has no {check} slack that can be read")
        row[check] = (float(match.group(1)), float(match.group(2)))
    rows.append(row)

lines = [f"inputs: {arguments.pending} {' '.join(arguments.reports)}",
         f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}  (ps)"]
failed = []
for row in rows:
    lines.append(f"{row['mode']:<6} {row['corner']:<6} {row['setup'][0]:>10.2f} {row['setup'][1]:>11.2f} "
                 f"{row['hold'][0]:>10.2f} {row['hold'][1]:>11.2f}")
    for check in ("setup", "hold"):
        if row[check][0] >= 0.0:
            continue
        key = f"flat-{row['mode']}-{row['corner']}-{check}"
        if key in listed:
            lines.append(f"{key}: worst slack {row[check][0]:.2f} ps, listed in {arguments.pending}")
        else:
            failed.append(f"{key}: worst slack {row[check][0]:.2f} ps, not listed in {arguments.pending}")
lines += failed
lines.append("flat-timing: " + ("FAIL" if failed else "PASS"))
text = "\n".join(lines) + "\n"
open(arguments.out, "w").write(text)
print(text, end="")
sys.exit(1 if failed else 0)
