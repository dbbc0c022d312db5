#!/usr/bin/env python3
"""Split a static IR drop by layer and via level along its worst path.

Takes the current of each grid segment from sign-off's ir check (ir/NET.current.csv,
amperes) and each segment's resistance from a SPICE netlist of the same grid that the
project's probe writes (make ir-probe: NET.sp, from the same DEF). A node's drop from the
supply is the least sum of |current x resistance| over the paths to it from the sources
(the netlist's voltage sources): along a path that follows the current every term is a
real drop, and any other path only adds more. That is a shortest-path search. From the
node with the largest drop (or --node LAYER,X,Y in um) the path is walked back to its
source, and its drop is summed by metal layer and by via level.

The script fails (exit 1) when a segment of the current file has no resistance in the
netlist, when more than one in a hundred of the current file's segments are missing, or when
the largest drop found differs from --drop-mv (the check's reported figure)
by more than 5%.

    scripts/ir_path.py build/signoff/fxs_top/ir/VDD.current.csv build/fxs_top/ir_probe/VDD.sp \\
        --report build/signoff/fxs_top/report.json
"""
import argparse
import json
import os
import csv
import heapq
import re
import sys
from collections import defaultdict

NODE = re.compile(r'^(ITerm|BPin|)Node_(M\d+)_(-?\d+)_(-?\d+)$')


def parse_node(name):
    m = NODE.match(name)
    if not m:
        return None
    # kind: '' for a grid node, ITerm for an instance's supply terminal, BPin for a pin
    return (m.group(2), int(m.group(3)), int(m.group(4)), m.group(1))


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument('current_csv')
    ap.add_argument('spice')
    given = ap.add_mutually_exclusive_group(required=True)
    given.add_argument('--drop-mv', type=float, help="the check's reported drop")
    given.add_argument('--report', help="the run's report.json, whose ir item gives the drop")
    ap.add_argument('--node', help='LAYER,X,Y of the terminal to walk from (default: the worst)')
    ap.add_argument('--dbu', type=int, default=1000)
    a = ap.parse_args()
    if a.report:
        net = os.path.basename(a.current_csv).split('.')[0]
        checks = json.load(open(a.report))['checks']
        items = [i for i in checks.get('ir', {}).get('items', []) if i['name'] == f'drop/{net}']
        m = re.search(r'([0-9.]+) mV', items[0]['text']) if items else None
        if not m:
            sys.exit(f'FAIL: no drop/{net} item with a figure in mV in {a.report}')
        a.drop_mv = float(m.group(1))

    # resistances by node pair, keyed by (layer, x, y, kind) in database units: terminal
    # and pin nodes are keyed apart from grid nodes at the same place
    res = {}
    sources = []
    kinds = defaultdict(set)
    unparsed = 0
    with open(a.spice) as f:
        for line in f:
            if line.startswith('R'):
                _, n0, n1, r = line.split()
                p0, p1 = parse_node(n0), parse_node(n1)
                if p0 is None or p1 is None:
                    unparsed += 1
                    continue
                for p in (p0, p1):
                    kinds[p[:3]].add(p[3])
                res[frozenset((p0, p1))] = float(r.split('=')[1])
            elif line.startswith('V'):
                p = parse_node(line.split()[1])
                if p is None:
                    unparsed += 1
                else:
                    sources.append(p)
    if unparsed:
        sys.exit(f'FAIL: {unparsed} netlist lines with nodes that could not be read')
    if not sources:
        sys.exit('FAIL: the netlist has no voltage source')

    # a csv node names only its place: it is whichever node of that place the netlist
    # joins to the other end
    adj = defaultdict(list)
    total = missing = 0
    with open(a.current_csv) as f:
        rows = csv.reader(f)
        header = next(rows)
        if len(header) != 7:
            sys.exit(f'FAIL: unexpected header {header}')
        for r in rows:
            total += 1
            k0 = (r[0], round(float(r[1]) * a.dbu), round(float(r[2]) * a.dbu))
            k1 = (r[3], round(float(r[4]) * a.dbu), round(float(r[5]) * a.dbu))
            i = abs(float(r[6]))
            found = None
            for t0 in kinds.get(k0, ('',)):
                for t1 in kinds.get(k1, ('',)):
                    key = frozenset((k0 + (t0,), k1 + (t1,)))
                    if key in res:
                        found = (k0 + (t0,), k1 + (t1,), res[key])
            if found is None:
                missing += 1
                continue
            p0, p1, ohm = found
            dv = i * ohm
            adj[p0].append((p1, dv, i, ohm))
            adj[p1].append((p0, dv, i, ohm))
    if missing > total / 100:
        sys.exit(f'FAIL: {missing} of {total} segments have no resistance in the netlist')

    # drop from the sources: shortest path over |I R|
    drop = {}
    prev = {}
    heap = [(0.0, s) for s in sources]
    for s in sources:
        drop[s] = 0.0
    heapq.heapify(heap)
    while heap:
        d, n = heapq.heappop(heap)
        if d > drop.get(n, float('inf')):
            continue
        for m, dv, i, ohm in adj[n]:
            nd = d + dv
            if nd < drop.get(m, float('inf')):
                drop[m] = nd
                prev[m] = (n, dv, i, ohm)
                heapq.heappush(heap, (nd, m))

    if a.node:
        layer, x, y = a.node.split(',')
        key = (layer, round(float(x) * a.dbu), round(float(y) * a.dbu))
        cands = [p for p in drop if p[:3] == key]
        if not cands:
            sys.exit(f'FAIL: no node {a.node}')
        start = max(cands, key=lambda p: drop[p])
    else:
        # the current file leaves out the terminals' own ties (a partition's terminal is
        # tied to its pins at a milliohm each), so the walk starts from the grid node with
        # the largest drop
        start = max(drop, key=lambda p: drop[p])

    steps = []
    n = start
    while n in prev:
        m, dv, i, ohm = prev[n]
        steps.append((m, n, dv, i, ohm))
        n = m
    steps.reverse()

    def um(v):
        return v / a.dbu

    by_level = defaultdict(float)
    print(f'# worst node {start[0]} ({um(start[1]):.3f}, {um(start[2]):.3f}): '
          f'{drop[start]*1000:.2f} mV below its source, {len(steps)} segments from the source down')
    print(f'# {"from":>26} {"to":>26} {"mA":>7} {"ohm":>7} {"mV":>6}')
    for m, n, dv, i, ohm in steps:
        if m[3] == 'ITerm' or n[3] == 'ITerm':
            level = 'pin'  # the terminal's own tie to the grid
        elif m[0] == n[0]:
            level = m[0]
        else:
            level = f'V{min(int(m[0][1:]), int(n[0][1:]))}'
        by_level[level] += dv
        print(f'  {m[0]:>3} {um(m[1]):10.3f} {um(m[2]):10.3f}  {n[0]:>3} {um(n[1]):10.3f} '
              f'{um(n[2]):10.3f} {i*1000:7.3f} {ohm:7.3f} {dv*1000:6.2f}  {level}')
    print('# drop by level, from the supply pins down')
    order = sorted(by_level, key=lambda k: (-int(k[1:]) if k != 'pin' else 1, k[0] == 'V'))
    s = sum(by_level.values())
    for k in order:
        print(f'  {k:>3} {by_level[k]*1000:7.2f} mV {100*by_level[k]/s:5.1f}%')
    print(f'  sum {s*1000:7.2f} mV; the check reported {a.drop_mv:.2f} mV; '
          f'{missing} of {total} segments had no resistance')
    if abs(s * 1000 - a.drop_mv) > 0.05 * a.drop_mv:
        print('FAIL: the path does not add up to the reported drop')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
