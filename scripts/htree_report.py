#!/usr/bin/env python3
"""Taps, placements, wires and cells of the top's clock H-tree, from flat timing and the routed top."""

import argparse
import re
import sys
from pathlib import Path

TAP_SPREAD_LIMIT = 10.0
INSERTION_LIMIT = 645.0
SKEW_LIMIT = 120.0
TAP_COUNT = 6
PLACEMENTS = ["u_group0", "u_group1", "u_group2", "u_group3", "spine"]

# the placement sessions read the same layout as flat timing in another timer. on one
# layout their chip-wide latest and earliest sinks differed by 0.06 ps at most, so a
# larger gap means that the two were run on different layouts
AGREEMENT = 0.5

NUMBER = r"-?\d+(?:\.\d+)?"


def fail(message):
    sys.exit(f"htree-report: {message}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def one_line(text, path, pattern, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        fail(f"{path} has {len(found)} lines of {what}, not one")
    return found[0]


def read_clock(path, corner):
    text = read(path)
    if one_line(text, path, r"^corner (\S+)$", "corner") != corner:
        fail(f"{path} is not of the {corner} corner")
    arrivals = {}
    for line in text.splitlines():
        if not line.startswith("pin "):
            continue
        match = re.fullmatch(rf"pin (\S+) ({NUMBER})", line)
        if match is None:
            fail(f"{path}: can't read '{line}'")
        arrivals[match.group(1)] = float(match.group(2))
    sinks = int(one_line(text, path, r"^sinks (\d+)$", "sinks"))
    latest = one_line(text, path, rf"^latest ({NUMBER}) (\S+)$", "latest sink")
    earliest = one_line(text, path, rf"^earliest ({NUMBER}) (\S+)$", "earliest sink")
    return {"arrivals": arrivals, "sinks": sinks,
            "latest": (float(latest[0]), latest[1]), "earliest": (float(earliest[0]), earliest[1])}


def read_sinks(path, corner):
    placements = {}
    for line in read(path).splitlines():
        if line.startswith("inputs: "):
            continue
        if line.startswith("corner "):
            if line != f"corner {corner}":
                fail(f"{path} is not of the {corner} corner")
            continue
        match = re.fullmatch(rf"placement (\S+) sinks (\d+) latest ({NUMBER}) (\S+) earliest ({NUMBER}) (\S+)", line)
        if match is None:
            fail(f"{path}: can't read '{line}'")
        name, count, latest, latest_pin, earliest, earliest_pin = match.groups()
        placements[name] = {"sinks": int(count), "latest": (float(latest), latest_pin),
                            "earliest": (float(earliest), earliest_pin)}
    if sorted(placements) != sorted(PLACEMENTS):
        fail(f"{path} names the placements {' '.join(sorted(placements))}, not {' '.join(PLACEMENTS)}")
    return placements


# routed DEF: the tree's cells and the wires of its nets

def def_statements(text, section):
    start = re.search(rf"^{section} \d+ ;$", text, re.M)
    end = re.search(rf"^END {section}$", text, re.M)
    if start is None or end is None:
        fail(f"the DEF has no {section} section")
    body = text[start.end():end.start()]
    return [statement.strip() for statement in body.split(";") if statement.strip()]


def plain(name):
    return name.replace("\\", "")


def read_cells(text, path):
    cells = {}
    for statement in def_statements(text, "COMPONENTS"):
        if not re.match(r"- (htree_\S+) ", statement):
            continue
        match = re.fullmatch(rf"- (\S+) (\S+) \+ (FIXED|PLACED|FIRM|COVER) \( (\d+) (\d+) \) (\S+)", " ".join(statement.split()))
        if match is None:
            fail(f"{path}: can't read the component '{statement}'")
        name, master, status, x, y, orient = match.groups()
        cells[name] = (master, status, int(x), int(y), orient)
    return cells


def wire_lengths(statement, path):
    """Length in DEF units of each layer, and the vias, of one net's regular wiring."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if "ROUTED" not in tokens:
        fail(f"{path}: net {tokens[1]} has no routed wires")
    lengths = {}
    vias = {}
    index = tokens.index("ROUTED")
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW"):
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "+":
            break
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or layer is None:
                fail(f"{path}: can't read the point {' '.join(values)} of net {tokens[1]}")
            x = last[0] if values[0] == "*" and last else values[0]
            y = last[1] if values[1] == "*" and last else values[1]
            try:
                point = (int(x), int(y))
            except ValueError:
                fail(f"{path}: can't read the point {' '.join(values)} of net {tokens[1]}")
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            index = close + 1
        elif token == "RECT":
            # a patch of metal at a pin or via, no wire
            index = tokens.index(")", index) + 1
        elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
        elif token in ("TAPER", "VIRTUAL"):
            index += 1
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            vias[token] = vias.get(token, 0) + 1
            index += 1
        else:
            fail(f"{path}: can't read '{token}' in net {tokens[1]}")
    return lengths, vias


def read_nets(text, path, names):
    nets = {}
    for statement in def_statements(text, "NETS"):
        match = re.match(r"- (\S+)", statement)
        if match is None or plain(match.group(1)) not in names:
            continue
        name = plain(match.group(1))
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        lengths, vias = wire_lengths(statement, path)
        nets[name] = {"pins": [(plain(inst), pin) for inst, pin in pins], "lengths": lengths, "vias": vias}
    return nets


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--clock", nargs=2, action="append", required=True, metavar=("CORNER", "REPORT"))
parser.add_argument("--sinks", nargs=2, action="append", required=True, metavar=("CORNER", "REPORT"))
parser.add_argument("--taps", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

corners = [corner for corner, _ in arguments.clock]
if corners != [corner for corner, _ in arguments.sinks]:
    fail("the flat clock reports and the placement reports are not of the same corners")

taps = read(arguments.taps).split()
if len(taps) != TAP_COUNT or len(set(taps)) != TAP_COUNT or not all(re.fullmatch(r"htree_tap_\w+/A", tap) for tap in taps):
    fail(f"{arguments.taps} names {' '.join(taps) or 'nothing'}, not the tree's {TAP_COUNT} tap inputs")

clocks = {corner: read_clock(path, corner) for corner, path in arguments.clock}
placements = {corner: read_sinks(path, corner) for corner, path in arguments.sinks}

def_text = read(arguments.def_path)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", def_text, re.M)
if units is None:
    fail(f"{arguments.def_path} gives no distance units")
micron = float(units.group(1))
cells = read_cells(def_text, arguments.def_path)
if not cells:
    fail(f"{arguments.def_path} has no cell of the H-tree")
for tap in taps:
    if tap.split("/")[0] not in cells:
        fail(f"{arguments.def_path} has no cell {tap.split('/')[0]}")
net_names = set(re.findall(r"^\s*- (htree_\S+) \(", def_text, re.M)) | {"clk"}
nets = read_nets(def_text, arguments.def_path, {plain(name) for name in net_names})
if "clk" not in nets or len(nets) < 2:
    fail(f"{arguments.def_path} has no routed nets of the H-tree")

lines = [f"inputs: {' '.join(path for _, path in arguments.clock)} {' '.join(path for _, path in arguments.sinks)} "
         f"{arguments.taps} {arguments.def_path}", ""]
failed = []

# taps
lines.append("tap arrivals, ps")
lines.append(f"  {'tap':<28}" + "".join(f"{corner:>10}" for corner in corners))
spreads = {}
for corner in corners:
    missing = [tap for tap in taps if tap not in clocks[corner]["arrivals"]]
    if missing:
        fail(f"the {corner} clock report has no arrival at {' '.join(missing)}")
    times = [clocks[corner]["arrivals"][tap] for tap in taps]
    spreads[corner] = max(times) - min(times)
for tap in taps:
    lines.append(f"  {tap:<28}" + "".join(f"{clocks[corner]['arrivals'][tap]:>10.2f}" for corner in corners))
lines.append(f"  {'spread (limit 10)':<28}" + "".join(f"{spreads[corner]:>10.2f}" for corner in corners))
for corner in corners:
    if spreads[corner] > TAP_SPREAD_LIMIT:
        failed.append(f"{corner}: tap spread {spreads[corner]:.2f} ps over {TAP_SPREAD_LIMIT:.0f}")
lines.append("")

# placements
lines.append("insertion delay and skew to the flop and memory clock pins of each placement, ps")
lines.append(f"  {'placement':<10}{'corner':<8}{'sinks':>8}{'insertion':>11}{'skew':>9}  latest sink / earliest sink")
for corner in corners:
    flat = clocks[corner]
    found = placements[corner]
    latest = max(found[name]["latest"] for name in PLACEMENTS)
    earliest = min(found[name]["earliest"] for name in PLACEMENTS)
    count = sum(found[name]["sinks"] for name in PLACEMENTS)
    if count != flat["sinks"]:
        fail(f"the {corner} placement report counts {count} sinks and flat timing {flat['sinks']}")
    for mine, theirs, what in ((latest, flat["latest"], "latest"), (earliest, flat["earliest"], "earliest")):
        if abs(mine[0] - theirs[0]) > AGREEMENT:
            fail(f"at {corner} the {what} sink is {mine[0]:.2f} ps at {mine[1]} in the placement report and "
                 f"{theirs[0]:.2f} ps at {theirs[1]} in flat timing")
    for name in PLACEMENTS + ["chip"]:
        if name == "chip":
            row = {"sinks": flat["sinks"], "latest": flat["latest"], "earliest": flat["earliest"]}
        else:
            row = found[name]
        skew = row["latest"][0] - row["earliest"][0]
        lines.append(f"  {name:<10}{corner:<8}{row['sinks']:>8}{row['latest'][0]:>11.2f}{skew:>9.2f}  "
                     f"{row['latest'][1]} / {row['earliest'][1]} at {row['earliest'][0]:.2f}")
        if row["latest"][0] > INSERTION_LIMIT:
            failed.append(f"{corner}: insertion delay of {name} {row['latest'][0]:.2f} ps over {INSERTION_LIMIT:.0f}")
        if skew > SKEW_LIMIT:
            failed.append(f"{corner}: skew of {name} {skew:.2f} ps over {SKEW_LIMIT:.0f}")
lines.append(f"  limits: insertion {INSERTION_LIMIT:.0f} ps, skew {SKEW_LIMIT:.0f} ps; chip is every placement together")
lines.append("")

# wires
layers = sorted({layer for net in nets.values() for layer in net["lengths"]}, key=lambda name: (len(name), name))
lines.append("wires of the tree, um")
lines.append(f"  {'net':<26}{'total':>9}" + "".join(f"{layer:>9}" for layer in layers) + "  vias  driver -> loads")
for name in sorted(nets, key=lambda name: (name != "clk", name)):
    net = nets[name]
    total = sum(net["lengths"].values()) / micron
    pins = [f"{inst}/{pin}" if inst != "PIN" else pin for inst, pin in net["pins"]]
    lines.append(f"  {name:<26}{total:>9.2f}" + "".join(f"{net['lengths'].get(layer, 0) / micron:>9.2f}" for layer in layers)
                 + f"  {sum(net['vias'].values()):>4}  {pins[0]} -> {' '.join(pins[1:])}")
lines.append("")

# cells
lines.append("cells of the tree, um")
lines.append(f"  {'cell':<24}{'master':<22}{'x':>10}{'y':>10}  orient  status")
for name in sorted(cells):
    master, status, x, y, orient = cells[name]
    lines.append(f"  {name:<24}{master:<22}{x / micron:>10.3f}{y / micron:>10.3f}  {orient:<6}  {status}")
lines.append("")

lines += failed
lines.append("htree-report: " + ("FAIL" if failed else "PASS"))
text = "\n".join(lines) + "\n"
Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text(text)
print(text, end="")
sys.exit(1 if failed else 0)
