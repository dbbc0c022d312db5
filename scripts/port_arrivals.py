#!/usr/bin/env python3
"""Table of clk's late arrivals at the top's port registers, for the integration notes.

Reads the clock files that flat timing writes for mode func at SS and FF (pin NAME ps) and
prints a reStructuredText table of the minimum, mean and maximum arrival for each group
of registers. The register clock pins are the CLK pins of the top's own flops, clock gates
left out.
"""

import re
import statistics
import sys

GROUPS = [
    ("switch lanes (``sw_*_q``)", r"^sw_(block|client|valid)_q\["),
    ("credits (``sw_credit_*``)", r"^sw_credit_"),
    ("PCS ready (``pcs_ready_q``)", r"^pcs_ready_q\["),
    ("PCS blocks (``pcs_block``)", r"^pcs_block\["),
    ("sideband (``rx_*_q``)", r"^rx_\w+_q"),
    ("APB bridge, clk side", r"^u_apb_bridge\."),
    ("every clk register of the top", r""),
]


def fail(message):
    print(f"port-arrivals: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read(path, corner):
    with open(path) as stream:
        text = stream.read()
    if not re.search(rf"^corner {corner}$", text, re.M):
        fail(f"{path} is not of corner {corner}")
    arrivals = {}
    for line in text.splitlines():
        if not line.startswith("pin "):
            continue
        words = line.split()
        if len(words) != 3:
            fail(f"{path}: a line that this script can't read: {line}")
        name = words[1]
        if name.endswith("/CLK") and not name.startswith("clockgate"):
            arrivals[name[:-len("/CLK")]] = float(words[2])
    if not arrivals:
        fail(f"{path} has no register clock pin")
    return arrivals


def main():
    if len(sys.argv) != 3:
        fail("usage: port_arrivals.py FUNC_SLOW.clock FUNC_FAST.clock")
    slow = read(sys.argv[1], "slow")
    fast = read(sys.argv[2], "fast")
    if set(slow) != set(fast):
        fail("the two corners list different registers")

    rows = []
    for label, pattern in GROUPS:
        names = [name for name in slow if re.search(pattern, name)]
        if not names:
            fail(f"no register matches {label}")
        cells = [label, str(len(names))]
        for arrivals in (slow, fast):
            times = [arrivals[name] for name in names]
            cells.append(f"{min(times):.1f}, {statistics.mean(times):.1f}, {max(times):.1f}")
        rows.append(cells)

    header = ["registers", "count", "SS min, mean, max (ps)", "FF min, mean, max (ps)"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
