#!/usr/bin/env python3
"""Check that every hand-off view is present and not empty, and write the notes and list of views."""

import argparse
import hashlib
import sys
from pathlib import Path

NOTES = """\
Hand-off views of fxs_top and its partition fxs_group

fxs_top places fxs_group four times, as u_group0 to u_group3 (u_group1 and u_group3
mirrored about the vertical axis). Every placement uses the same layout, netlist, SPEF
and Liberty of the partition.

The partition's SDC holds one set of port budgets, which serves all four placements.
The budgets are counted from the partition's register nearest its mean clock arrival,
which the SDC names with -reference_pin, so the clock must be propagated in the timer
that reads them. The top's SDC counts its port budgets the same way.

Each mode's SDC (func for functional use, shift for scan shift at 10 ns) was written by
the timer from the project's source constraints with SDC_MODE set to the mode, on the
routed level with its extracted wires. It needs no script of the project, and its
driving cells are named without a library, so that one file serves every corner.

The kit's RC rules hold a single extraction corner, so each level has one SPEF, which
serves SS, TT and FF. The top's SPEF covers the top's own nets, and each placement of
the partition takes fxs_group.spef under its instance path (for example
read_spef -path u_group0 fxs_group.spef).

The top's GDS holds the partition's layout and the standard cells. The memories
(fakeram7_128x64 at the top, fakeregfile_64x64 in the partition) are abstract views of
the kit without a layout, so both GDS files hold empty cells of those names, which the
memories' own layout must fill. The memories have a typical timing view only.

The netlists without supply pins are the ones that timing and equivalence read. The
.pg.v netlists carry the supply pins of every cell, and both leave out the well taps,
fillers and decoupling cells.
"""


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--view", action="append", required=True, metavar="FILE:SOURCE",
                    help="a hand-off file and where it comes from (a flow file, or 'written')")
arguments = parser.parse_args()

rows = []
faults = []
for item in arguments.view:
    name, _, source = item.partition(":")
    path = Path(name)
    if not path.is_file():
        faults.append(f"{name} is missing")
        continue
    if path.stat().st_size == 0:
        faults.append(f"{name} is empty")
        continue
    origin = f"copy of {source}" if source != "written" else "written for the hand-off"
    rows.append((str(path.relative_to(arguments.out.parent)), path.stat().st_size, digest(path), origin))

if faults:
    print("\n".join(f"handoff: {fault}" for fault in faults))
    sys.exit(1)

width = max(len(row[0]) for row in rows)
table = [f"{'view':<{width}}  {'bytes':>11}  sha256                                                            origin"]
table += [f"{name:<{width}}  {size:>11}  {sha}  {origin}" for name, size, sha, origin in rows]
arguments.out.write_text(NOTES + "\nViews\n\n" + "\n".join(table) + "\n")
print("\n".join(table))
print(f"handoff: {len(rows)} views in {arguments.out.parent}, notes in {arguments.out}")
