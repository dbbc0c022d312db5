#!/usr/bin/env python3
"""Pins of a DEF grouped by bus: direction, edge, layer and span along the edge."""

import argparse
import fnmatch
import re
import sys

EDGES = ["south", "north", "west", "east"]

# a gap wider than this along an edge starts a new stretch of a bus
STRETCH_GAP_UM = 10.0

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pin-summary: {message}")


def read_pins(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")

    units = None
    die = None
    declared = None
    pins = []
    statement = ""
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"{path}:{number}: only a rectangular die is read")
                    die = numbers
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break

            # a pin runs from '-' to ';' over several lines
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                pins.append(parse_pin(statement, path, number))
                statement = ""
        else:
            fail(f"{path} has no complete PINS section")

    if units is None or die is None:
        fail(f"{path} gives no UNITS or DIEAREA ahead of its pins")
    if len(pins) != declared:
        fail(f"{path} declares {declared} pins and holds {len(pins)}")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for pin in pins:
        pin["shapes"] = [(layer, [value * scale for value in box]) for layer, box in pin["shapes"]]
    return die, pins


def parse_pin(statement, path, number):
    parts = [part.strip() for part in statement.strip().rstrip(";").split("+")]
    head = parts[0].split()
    if len(head) != 2 or head[0] != "-":
        fail(f"{path}:{number}: unexpected pin statement '{statement.strip()[:60]}'")
    pin = {"name": head[1], "direction": "", "use": "SIGNAL", "shapes": []}

    # each PORT has its own shapes and placement
    port_shapes = []
    for part in parts[1:]:
        words = part.split()
        keyword = words[0]
        if keyword == "NET" or keyword == "SPECIAL":
            continue
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            port_shapes = []
        elif keyword == "LAYER":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                fail(f"{path}:{number}: unreadable shape of {pin['name']}: '{part}'")
            port_shapes.append((words[1], numbers))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            match = re.fullmatch(r"\S+ \( (-?\d+) (-?\d+) \) (\S+)", part)
            if match is None or match.group(3) not in ORIENTATIONS:
                fail(f"{path}:{number}: unreadable placement of {pin['name']}: '{part}'")
            origin_x, origin_y = int(match.group(1)), int(match.group(2))
            turn = ORIENTATIONS[match.group(3)]
            for layer, (x1, y1, x2, y2) in port_shapes:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                pin["shapes"].append((layer, [origin_x + min(ax, bx), origin_y + min(ay, by),
                                              origin_x + max(ax, bx), origin_y + max(ay, by)]))
            port_shapes = []
        else:
            fail(f"{path}:{number}: unknown pin keyword {keyword} in {pin['name']}")
    if port_shapes or not pin["shapes"]:
        fail(f"{path}:{number}: pin {pin['name']} has a shape without a placement")
    return pin


def edges_of(box, die):
    x1, y1, x2, y2 = box
    found = []
    tolerance = 0.001
    if abs(y1 - die[1]) < tolerance:
        found.append("south")
    if abs(y2 - die[3]) < tolerance:
        found.append("north")
    if abs(x1 - die[0]) < tolerance:
        found.append("west")
    if abs(x2 - die[2]) < tolerance:
        found.append("east")
    return found


def stretches(positions):
    positions = sorted(positions)
    runs = [[positions[0], positions[0]]]
    for position in positions[1:]:
        if position - runs[-1][1] > STRETCH_GAP_UM:
            runs.append([position, position])
        else:
            runs[-1][1] = position
    return ", ".join(f"{low:.1f} to {high:.1f}" if high > low else f"{low:.1f}" for low, high in runs)


def group_name(name, prefixes):
    for label, patterns in prefixes:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return re.sub(r"\[\d+\]$", "", name)


def supply_span(boxes, edges):
    # each strap counts once, by its centre across the strap
    vertical = "south" in edges or "north" in edges
    centres = sorted({round((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2, 3) for box in boxes})
    widths = sorted({round(box[2] - box[0] if vertical else box[3] - box[1], 3) for box in boxes})
    pitches = sorted(round(high - low, 3) for low, high in zip(centres, centres[1:]))
    text = f"{len(centres)} straps {widths[-1]:g} um wide"
    if pitches:
        text += f", every {pitches[len(pitches) // 2]:g} um"
    axis = "x" if vertical else "y"
    return text + f", {axis} {centres[0]:.1f} to {centres[-1]:.1f}"


def summarize(die, pins, prefixes):
    groups = {}
    for pin in pins:
        label = group_name(pin["name"], prefixes)
        group = groups.setdefault(label, {"pins": [], "use": set(), "direction": set()})
        group["pins"].append(pin)
        group["use"].add(pin["use"])
        group["direction"].add(pin["direction"].lower())

    rows = []
    for label, group in groups.items():
        supply = group["use"] & {"POWER", "GROUND"}
        if supply and group["use"] != supply:
            fail(f"{label} mixes supply and signal pins")

        # shapes on the die edge, by layer for the supply straps
        edge_shapes = {}
        for pin in group["pins"]:
            reached = False
            for layer, box in pin["shapes"]:
                found = edges_of(box, die)
                if found:
                    reached = True
                    key = layer if supply else ""
                    edge_shapes.setdefault(key, []).append((layer, box, found))
            if not reached:
                fail(f"pin {pin['name']} does not reach the die edge")

        for key, shapes in edge_shapes.items():
            layers = sorted({layer for layer, _, _ in shapes})
            edges = set()
            for _, _, found in shapes:
                edges.update(found)
            edges = sorted(edges, key=EDGES.index)
            along = []
            for _, box, found in shapes:
                if "south" in found or "north" in found:
                    along.append((box[0] + box[2]) / 2)
                else:
                    along.append((box[1] + box[3]) / 2)
            if supply:
                # a strap is summarized between the two edges it runs to
                long_edges = [edge for edge in edges if edge in ("south", "north")] or edges
                span = supply_span([box for _, box, found in shapes if set(found) & set(long_edges)], long_edges)
                edges = long_edges
                count = ""
            else:
                span = stretches(along)
                count = str(len(group["pins"]))
            rows.append({
                "group": label,
                "direction": "/".join(sorted(group["direction"])),
                "count": count,
                "edge": ", ".join(edges),
                "layer": ", ".join(layers),
                "span": span,
                "first": min(along),
                "supply": bool(supply),
            })
    rows.sort(key=lambda row: (row["supply"], EDGES.index(row["edge"].split(",")[0]), row["first"], row["group"]))
    return rows


def table(rows, rst):
    header = ["pins", "dir", "bits", "edge", "layer", "span along the edge (um)"]
    lines = [[row["group"], row["direction"], row["count"], row["edge"], row["layer"], row["span"]] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule] if rst else []
    text.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    text.append(rule)
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    if rst:
        text.append(rule)
    return "\n".join(text)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--rst", action="store_true", help="write a reStructuredText simple table")
parser.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN[,PATTERN]",
                    help="report the pins that match a pattern as one group; others are grouped by bus")
arguments = parser.parse_args()

prefixes = []
for item in arguments.group:
    label, _, patterns = item.partition("=")
    if not label or not patterns:
        fail(f"--group takes NAME=PATTERN, not '{item}'")
    prefixes.append((label, patterns.split(",")))

die, pins = read_pins(arguments.def_file)
unused = [label for label, patterns in prefixes
          if not any(fnmatch.fnmatchcase(pin["name"], pattern) for pin in pins for pattern in patterns)]
if unused:
    fail(f"no pin matches the group {', '.join(unused)}")
print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(pins)} pins, from {arguments.def_file}")
print(table(summarize(die, pins, prefixes), arguments.rst))
