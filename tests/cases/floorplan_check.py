#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# targets of the plan, per level
TARGETS = {
    "fxs_group": {
        "start_utilization": (0.62, 0.64),
        "placed_utilization": 0.80,
        "banks": 8,
        "bank_gap": 8.0,
        "bank_halo": 2.0,
        "top_layer": "M5",
        "supply_layer": "M5",
        "chains": 16,
    },
    "fxs_top": {
        "spine_width": (68.0, 72.0),
        "channel_height": 12.0,
        "spine_utilization": 0.70,
        "memories": 2,
        "pin_span": 220.0,
        "top_layer": "M7",
        "supply_layers": ["M8", "M9"],
        "chains": 8,
        "partition_chains": 16,
    },
}

# partition, corner of the die, orientation with its pins towards the spine
PARTITIONS = [
    ("u_group0", "south-west", "N"),
    ("u_group1", "south-east", "FN"),
    ("u_group2", "north-west", "N"),
    ("u_group3", "north-east", "FN"),
]

# Orientations in which a macro's left edge, where the kit's memories have their pins,
# faces east.
FACING_EAST = {"FN", "S"}


class Result:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print(f"PASS {text}")
        else:
            self.failed += 1
            print(f"FAIL {text}")
        return condition


# settings

def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_settings(path):
    settings = {}
    for line in open(path):
        if line.startswith("set "):
            words = tcl_words(line[4:])
            if len(words) == 2:
                settings[words[0]] = words[1]
    return settings


def tcl_dict(text):
    words = tcl_words(text)
    return {words[i]: tcl_words(words[i + 1]) for i in range(0, len(words) - 1, 2)}


# LEF and DEF

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {}, "special": []}
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
        width = int(match.group(4)) * int(match.group(6)) / scale
        design["rows"].append((x, y, x + width))
    parts = sections(text)
    for item in statements(parts.get("COMPONENTS", "")):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        component = {"master": words[2], "placed": placed is not None}
        if placed:
            component["origin"] = (int(placed.group(2)) / scale, int(placed.group(3)) / scale)
            component["orient"] = placed.group(4)
        design["components"][words[1]] = component
    for item in statements(parts.get("PINS", "")):
        words = item.split()
        pin = {"net": words[words.index("NET") + 1], "use": "SIGNAL", "shapes": []}
        if "USE" in words:
            pin["use"] = words[words.index("USE") + 1]
        for port in re.split(r"\+ PORT", item)[1:] or [item]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                continue
            x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
            for shape in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = [int(value) / scale for value in shape.groups()[1:]]
                design["pins"].setdefault(words[1], pin)["shapes"].append(
                    (shape.group(1), x + box[0], y + box[1], x + box[2], y + box[3]))
        design["pins"].setdefault(words[1], pin)
    for item in statements(parts.get("NETS", "")):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    for item in statements(parts.get("SPECIALNETS", "")):
        net = item.split()[1]
        for wire in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", item):
            x1, y1 = int(wire.group(4)) / scale, int(wire.group(5)) / scale
            x2 = x1 if wire.group(6) == "*" else int(wire.group(6)) / scale
            y2 = y1 if wire.group(7) == "*" else int(wire.group(7)) / scale
            half = int(wire.group(2)) / scale / 2
            box = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                   max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
            design["special"].append((net, wire.group(1), wire.group(3), box))
    return design


# geometry

ROTATED = {"E", "W", "FE", "FW"}


def outline(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def row_boxes(design, row_height=0.27):
    return [(x1, y, x2, y + row_height) for x1, y, x2 in design["rows"]]


def pin_center(pin):
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    return layer, (x1 + x2) / 2, (y1 + y2) / 2


def cell_area(design, macros, kind):
    total = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None:
            continue
        is_block = master["class"] == "BLOCK"
        if is_block == (kind == "block"):
            total += master["size"][0] * master["size"][1]
    return total


def standard_cells(design, macros):
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is not None and master["class"] != "BLOCK" and component["placed"]:
            yield name, outline(component, macros)


def core_area(design, margin):
    x1, y1, x2, y2 = design["die"]
    return (x2 - x1 - 2 * margin) * (y2 - y1 - 2 * margin)


# scan chains

def connections(design):
    by_pin = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            by_pin[(owner, pin)] = net
    return by_pin


def is_repeater(master):
    return re.match(r"^(BUF|INV|HB)", master) is not None


def reached(design, macros, by_pin, net, depth=32):
    """Pins that a net reaches directly or through repeaters."""
    found = []
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in design["nets"][current]:
                found.append((owner, pin))
                if owner == "PIN":
                    continue
                master = design["components"][owner]["master"]
                if is_repeater(master) and macros[master]["pins"].get(pin) == "INPUT":
                    following.append(by_pin.get((owner, "Y")))
        frontier = following
    return found


def chain_successors(design, macros, by_pin, net):
    return [(owner, pin) for owner, pin in reached(design, macros, by_pin, net)
            if pin == "SI" or (owner == "PIN" and pin.startswith("scan_out["))]


def trace_chain(design, macros, by_pin, index):
    """Follow scan_in[index] through SI and QN, and through repeaters, to a scan output."""
    net = by_pin.get(("PIN", f"scan_in[{index}]"))
    chain = []
    while net is not None and len(chain) <= len(design["components"]):
        found = chain_successors(design, macros, by_pin, net)
        if len(found) != 1:
            return chain, None
        owner, pin = found[0]
        if owner == "PIN":
            return chain, pin
        chain.append(owner)
        net = by_pin.get((owner, "QN"))
    return chain, None


def clock_source(design, macros, by_pin, component):
    """The port that clocks a flop, through clock gates and repeaters."""
    owner, pin = component, "CLK"
    for _ in range(64):
        net = by_pin.get((owner, pin))
        if net is None:
            return None
        ports = [name for kind, name in design["nets"][net] if kind == "PIN"]
        if ports:
            return ports[0]
        driver = None
        for candidate, candidate_pin in design["nets"][net]:
            if candidate == "PIN":
                continue
            master = design["components"][candidate]["master"]
            if macros[master]["pins"].get(candidate_pin) == "OUTPUT":
                driver = candidate
        if driver is None:
            return None
        master = macros[design["components"][driver]["master"]]
        inputs = [name for name, direction in master["pins"].items() if direction == "INPUT"]
        owner, pin = driver, ("CLK" if "CLK" in master["pins"] else inputs[0])
    return None


def check_chains(result, design, macros, settings, targets):
    by_pin = connections(design)
    domains = tcl_dict(settings["scan_domains"])
    pattern = settings["sync_first_stage"]
    chained = defaultdict(int)
    indices = [int(index) for values in domains.values() for index in values]
    result.check(len(indices) == targets["chains"],
                 f"{len(indices)} chains of the level's own, target {targets['chains']}")
    for clock, values in domains.items():
        lengths = []
        for index in [int(value) for value in values]:
            chain, end = trace_chain(design, macros, by_pin, index)
            lengths.append(len(chain))
            result.check(end == f"scan_out[{index}]" and chain,
                         f"chain {index} runs from scan_in[{index}] to {end} through {len(chain)} flops")
            for flop in chain:
                chained[flop] += 1
            clocks = {clock_source(design, macros, by_pin, flop) for flop in chain}
            result.check(clocks == {clock}, f"chain {index} is clocked by {sorted(map(str, clocks))}, target {clock}")
            if chain:
                result.check(not fnmatch.fnmatchcase(chain[-1], pattern),
                             f"chain {index} ends on {chain[-1]}, not on a synchronizer's first stage")
        if lengths:
            result.check(max(lengths) - min(lengths) <= 1,
                         f"chains on {clock} hold {min(lengths)} to {max(lengths)} flops")
    flops = [name for name, component in design["components"].items()
             if component["master"].startswith("SDF")]
    unscanned = tcl_words(settings.get("unscanned_flops", ""))
    plain = [name for name, component in design["components"].items()
             if re.match(r"^(DFF|DHL|DLL)", component["master"])]
    listed = [name for name in plain if any(fnmatch.fnmatchcase(name, pattern) for pattern in unscanned)]
    result.check(len(listed) == len(plain),
                 f"{len(plain) - len(listed)} flops without scan, besides {len(listed)} listed as unscanned")
    missing = [flop for flop in flops if chained[flop] != 1]
    result.check(not missing, f"{len(flops) - len(missing)} of {len(flops)} scan flops in exactly one chain")


# layers

def check_layers(result, design, settings, top_layer, supply_layer):
    signal_top = settings["signal_layers"].split("-")[1]
    result.check(signal_top == top_layer, f"signal routing up to {signal_top}, target {top_layer}")
    supply_pins = settings["supply_pin_layer"]
    result.check(supply_pins == supply_layer, f"supply pins set on {supply_pins}, target {supply_layer}")
    highest = max((LAYERS.index(shape[0]) for pin in design["pins"].values()
                   if pin["use"] not in ("POWER", "GROUND") for shape in pin["shapes"]), default=0)
    result.check(highest <= LAYERS.index(top_layer),
                 f"signal pins up to {LAYERS[highest]}, target {top_layer} at most")


# partition

def check_group(result, floorplan, placed, macros, settings):
    targets = TARGETS["fxs_group"]
    margin = float(settings["core_margin"])
    die = placed["die"]

    start = (cell_area(floorplan, macros, "cell") + cell_area(floorplan, macros, "block")) / core_area(floorplan, margin)
    low, high = targets["start_utilization"]
    result.check(low <= start <= high, f"utilization at the floorplan {start:.1%}, target {low:.0%} to {high:.0%}")
    final = (cell_area(placed, macros, "cell") + cell_area(placed, macros, "block")) / core_area(placed, margin)
    result.check(final <= targets["placed_utilization"],
                 f"utilization after placement {final:.1%}, target {targets['placed_utilization']:.0%} at most")

    bank_master = settings["bank_master"]
    banks = {name: component for name, component in placed["components"].items()
             if component["master"] == bank_master}
    result.check(len(banks) == targets["banks"], f"{len(banks)} banks, target {targets['banks']}")
    # place_macro moves each bank by some tens of nanometres onto the routing tracks
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    edge_tolerance = 0.1
    south = [name for name, bank in banks.items() if abs(outline(bank, macros)[1] - core[1]) < edge_tolerance]
    north = [name for name, bank in banks.items() if abs(outline(bank, macros)[3] - core[3]) < edge_tolerance]
    result.check(len(south) == 4 and len(north) == 4,
                 f"{len(south)} banks along the south edge and {len(north)} along the north edge, target 4 and 4")
    middle = (die[0] + die[2]) / 2
    rows = row_boxes(placed)
    cells = list(standard_cells(placed, macros))
    gap = targets["bank_gap"]
    halo = targets["bank_halo"]
    for name, bank in sorted(banks.items()):
        box = outline(bank, macros)
        east = bank["orient"] in FACING_EAST
        result.check(east, f"{name} placed {bank['orient']}, pin edge east")
        result.check((box[0] + box[2]) / 2 < middle, f"{name} in the west half")
        front = (box[2], box[1], box[2] + gap, box[3]) if east else (box[0] - gap, box[1], box[0], box[3])
        inward = box[1] - halo if name in north else box[3]
        keepouts = [front, (min(box[0], front[0]), inward, max(box[2], front[2]), inward + halo)]
        blocked_rows = [row for row in rows if any(overlaps(row, area) for area in keepouts)]
        blocked_cells = [cell for cell, outline_box in cells
                         if any(overlaps(outline_box, area) for area in keepouts + [box])]
        result.check(not blocked_rows and not blocked_cells,
                     f"{name} keeps {gap:g} um in front of its pins and {halo:g} um towards the channel "
                     f"free ({len(blocked_rows)} rows, {len(blocked_cells)} cells inside)")

    height = die[3] - die[1]
    sides = defaultdict(list)
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            result.check(False, f"pin {name} is placed")
            continue
        layer, x, y = pin_center(pin)
        sides["east" if abs(x - die[2]) < 1.0 else "other"].append(name)
        group = "switch" if name.startswith("sw_") else "pcs" if name.startswith("pcs_") else "rest"
        sides[group].append(y)
        if name == "clk":
            result.check(abs(y - height / 2) <= 1.0, f"clk at {y:.2f} um, mid-height {height / 2:.2f} um")
        if layer != settings["pin_layer"]:
            sides["layer"].append(name)
    result.check(not sides["other"], f"{len(sides['east'])} signal pins on the east edge, {len(sides['other'])} elsewhere")
    result.check(not sides["layer"], f"signal pins on {settings['pin_layer']}, {len(sides['layer'])} elsewhere")
    result.check(max(sides["switch"]) < height / 2 < min(sides["pcs"]),
                 "switch lanes on the lower half and PCS streams on the upper half")
    result.check(max(sides["switch"]) < min(sides["rest"]) and max(sides["rest"]) < min(sides["pcs"]),
                 "the other pins between the switch lanes and the PCS streams")

    supply = [shape[0] for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND")
              for shape in pin["shapes"]]
    result.check(supply and set(supply) == {targets["supply_layer"]},
                 f"supply pins on {sorted(set(supply))}, target {targets['supply_layer']}")
    straps = [wire for wire in placed["special"] if wire[1] == targets["supply_layer"] and wire[2] == "STRIPE"]
    crossing = [name for name, bank in banks.items()
                if not any(overlaps(wire[3], outline(bank, macros)) for wire in straps)]
    result.check(not crossing, f"{targets['supply_layer']} straps over every bank ({len(crossing)} without)")
    check_layers(result, placed, settings, targets["top_layer"], targets["supply_layer"])
    check_chains(result, placed, macros, settings, targets)


# top

def check_top(result, floorplan, placed, macros, settings):
    targets = TARGETS["fxs_top"]
    die = placed["die"]
    center_x = (die[0] + die[2]) / 2
    center_y = (die[1] + die[3]) / 2
    boxes = {}
    for name, corner, orient in PARTITIONS:
        component = placed["components"].get(name)
        if not result.check(component is not None and component["master"] == settings["group_master"],
                            f"{name} is a placed {settings['group_master']}"):
            continue
        box = outline(component, macros)
        boxes[name] = box
        vertical, horizontal = corner.split("-")
        inside = ((box[3] <= center_y) == (vertical == "south")) and ((box[2] <= center_x) == (horizontal == "west"))
        result.check(inside and component["orient"] == orient,
                     f"{name} in the {corner} corner, placed {component['orient']}, target {orient}")
    if len(boxes) != 4:
        return
    spine = boxes["u_group1"][0] - boxes["u_group0"][2]
    low, high = targets["spine_width"]
    result.check(low <= spine <= high, f"spine {spine:.2f} um wide, target {low:g} to {high:g}")
    channel = boxes["u_group2"][1] - boxes["u_group0"][3]
    result.check(0 < channel <= targets["channel_height"],
                 f"row channel {channel:.2f} um high, target {targets['channel_height']:g} at most")
    spine_box = (boxes["u_group0"][2], die[1], boxes["u_group1"][0], die[3])

    rams = {name: component for name, component in placed["components"].items()
            if component["master"] == settings["ram_master"]}
    result.check(len(rams) == targets["memories"], f"{len(rams)} pacing memories, target {targets['memories']}")
    for name, ram in sorted(rams.items()):
        box = outline(ram, macros)
        inside = spine_box[0] <= box[0] and box[2] <= spine_box[2] and box[3] <= center_y
        result.check(inside and ram["orient"] in FACING_EAST,
                     f"{name} in the lower half of the spine, placed {ram['orient']}, pin edge east")

    rows = row_boxes(placed)
    channel_box = (die[0], boxes["u_group0"][3], spine_box[0], boxes["u_group2"][1])
    channel_east = (spine_box[2], boxes["u_group1"][3], die[2], boxes["u_group3"][1])
    result.check(not any(overlaps(row, channel_box) or overlaps(row, channel_east) for row in rows),
                 "no rows in the row channel")
    blocks = list(boxes.values()) + [outline(ram, macros) for ram in rams.values()]
    cells = list(standard_cells(placed, macros))
    overlapping = [name for name, box in cells if any(overlaps(box, block) for block in blocks)]
    result.check(not overlapping, f"no cell over a partition or memory ({len(overlapping)} found)")
    strip = float(settings["spine_halo"])
    strips = [(spine_box[0], die[1], spine_box[0] + strip, die[3]), (spine_box[2] - strip, die[1], spine_box[2], die[3])]
    crowding = [name for name, box in cells if any(overlaps(box, area) for area in strips)]
    result.check(not crowding, f"no cell within {strip:g} um of a partition's pin edge ({len(crowding)} found)")
    for stage, design in (("floorplan", floorplan), ("placement", placed)):
        spine_rows = sum((x2 - x1) * 0.27 for x1, y, x2 in design["rows"])
        share = cell_area(design, macros, "cell") / spine_rows
        result.check(share <= targets["spine_utilization"],
                     f"cells fill {share:.1%} of the spine's rows after the {stage}, "
                     f"target {targets['spine_utilization']:.0%} at most")

    span = targets["pin_span"] / 2 + 1.0
    channel_middle = (channel_box[1] + channel_box[3]) / 2
    west_span = float(settings["west_pin_span"]) / 2 + 1.0
    misplaced = defaultdict(list)
    sideband = fnmatch.filter(placed["pins"], "rx_*") + fnmatch.filter(placed["pins"], "apb_*") + ["pclk", "presetn"]
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            misplaced["unplaced"].append(name)
            continue
        layer, x, y = pin_center(pin)
        south = abs(y - die[1]) < 1.0
        north = abs(y - die[3]) < 1.0
        west = abs(x - die[0]) < 1.0
        if name.startswith("sw_"):
            if not (south and abs(x - center_x) <= span):
                misplaced["switch"].append(name)
        elif name.startswith("pcs_"):
            if not (north and abs(x - center_x) <= span):
                misplaced["pcs"].append(name)
        elif name in sideband:
            if not (west and abs(y - channel_middle) <= west_span):
                misplaced["sideband"].append(name)
        elif name == "clk":
            if not (south and abs(x - center_x) <= 1.0):
                misplaced["clk"].append(name)
        elif not south:
            misplaced["rest"].append(name)
    for group, text in [("unplaced", "every pin placed"),
                        ("switch", f"switch pins on the south edge within {span:g} um of the spine's center line"),
                        ("pcs", f"PCS pins on the north edge within {span:g} um of the spine's center line"),
                        ("sideband", f"rx_, apb_, pclk and presetn on the west edge within {west_span:g} um of the row channel"),
                        ("clk", "clk mid-south"),
                        ("rest", "the other pins on the south edge")]:
        result.check(not misplaced[group], f"{text} ({len(misplaced[group])} not)")

    supply = {wire[1] for wire in placed["special"]}
    result.check(all(layer in supply for layer in targets["supply_layers"]),
                 f"supply wiring on {sorted(supply)}, including {targets['supply_layers']}")
    # the top's straps end at its core, 2.3 um inside the partitions' outer edges, where a
    # partition has no strap of its own
    inset = 2.5
    for name, box in sorted(boxes.items()):
        for net in ("VDD", "VSS"):
            across = [wire for wire in placed["special"] if wire[0] == net and wire[1] == "M6" and
                      wire[3][0] <= box[0] + inset and wire[3][2] >= box[2] - inset and box[1] < wire[3][1] < box[3]]
            result.check(len(across) >= 2, f"{len(across)} {net} straps on M6 cross {name}")
    check_layers(result, placed, settings, targets["top_layer"], targets["supply_layers"][-1])
    check_chains(result, placed, macros, settings, targets)

    by_pin = connections(placed)
    broken = []
    for group in range(4):
        for chain in range(targets["partition_chains"]):
            bit = 8 + 16 * group + chain
            into = reached(placed, macros, by_pin, by_pin.get(("PIN", f"scan_in[{bit}]")))
            out = reached(placed, macros, by_pin, by_pin.get((f"u_group{group}", f"scan_out[{chain}]")))
            if (f"u_group{group}", f"scan_in[{chain}]") not in into or ("PIN", f"scan_out[{bit}]") not in out:
                broken.append(bit)
    result.check(not broken, f"scan bits 8 to 71 pass through the partitions' chains ({len(broken)} not)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    settings = read_settings(options.setup)
    macros = read_lefs(options.lef)
    floorplan = read_def(options.floorplan)
    placed = read_def(options.placed)
    unknown = {component["master"] for component in placed["components"].values()} - set(macros)
    result = Result(options.level)
    result.check(not unknown, f"every master has a LEF view ({sorted(unknown)[:5]} have none)")
    if options.level == "fxs_group":
        check_group(result, floorplan, placed, macros, settings)
    else:
        check_top(result, floorplan, placed, macros, settings)
    print(f"{options.level}: {result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
