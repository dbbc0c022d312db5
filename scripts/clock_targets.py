#!/usr/bin/env python3
"""Insertion delay, skew and H-tree tap spread of clk, from the flat sessions' clock reports."""

import argparse
import re
import sys

INSERTION_LIMIT = 645.0
SKEW_LIMIT = 120.0
TAP_SPREAD_LIMIT = 10.0


def fail(message):
    sys.exit(f"clock-targets: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def figure(text, path, name):
    match = re.search(rf"^{name} (-?\d+(?:\.\d+)?) (\S+)(?: (\S+))?$", text, re.M)
    if match is None:
        fail(f"{path} has no {name} that can be read")
    return float(match.group(1)), match.group(2), match.group(3)


parser = argparse.ArgumentParser()
parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "REPORT"))
parser.add_argument("--taps", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

taps = read(arguments.taps).split()
if len(taps) < 2:
    fail(f"{arguments.taps} names {len(taps)} taps, too few for a spread")

lines = [f"inputs: {' '.join(path for _, path in arguments.corner)} {arguments.taps}"]
failed = []
for corner, path in arguments.corner:
    text = read(path)
    latest, latest_pin, _ = figure(text, path, "latest")
    earliest, earliest_pin, _ = figure(text, path, "earliest")
    setup, setup_from, setup_to = figure(text, path, "setup_skew")
    hold, hold_from, hold_to = figure(text, path, "hold_skew")
    arrivals = {name: float(time) for name, time in re.findall(r"^pin (\S+) (-?\d+(?:\.\d+)?)$", text, re.M)}
    missing = [tap for tap in taps if tap not in arrivals]
    if missing:
        fail(f"{path} has no clock arrival at the taps {' '.join(missing)}")
    tap_times = sorted((arrivals[tap], tap) for tap in taps)
    tap_spread = tap_times[-1][0] - tap_times[0][0]

    # skew is the spread of arrivals over every flop and memory clock pin, which bounds the skew
    # of any pair. the timer's worst related pair, which may end at a clock gate, is shown too
    skew = latest - earliest
    if setup >= -hold:
        pair_skew, pair = setup, f"{setup_from} to {setup_to}"
    else:
        pair_skew, pair = -hold, f"{hold_from} to {hold_to}"

    lines += [f"corner {corner}",
              f"  insertion delay   {latest:8.2f} ps at {latest_pin} (limit {INSERTION_LIMIT:.0f})",
              f"  skew              {skew:8.2f} ps, {latest_pin} against {earliest_pin} at {earliest:.2f} ps "
              f"(limit {SKEW_LIMIT:.0f})",
              f"  related pair      {pair_skew:8.2f} ps from {pair} (for information)",
              f"  tap spread        {tap_spread:8.2f} ps over {len(taps)} taps (limit {TAP_SPREAD_LIMIT:.0f})"]
    lines += [f"    {name} {time:.2f}" for time, name in tap_times]
    if latest > INSERTION_LIMIT:
        failed.append(f"{corner}: insertion delay {latest:.2f} ps over {INSERTION_LIMIT:.0f}")
    if skew > SKEW_LIMIT:
        failed.append(f"{corner}: skew {skew:.2f} ps over {SKEW_LIMIT:.0f}")
    if tap_spread > TAP_SPREAD_LIMIT:
        failed.append(f"{corner}: tap spread {tap_spread:.2f} ps over {TAP_SPREAD_LIMIT:.0f}")

lines += failed
lines.append("clock-targets: " + ("FAIL" if failed else "PASS"))
text = "\n".join(lines) + "\n"
open(arguments.out, "w").write(text)
print(text, end="")
sys.exit(1 if failed else 0)
