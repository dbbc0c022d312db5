#!/usr/bin/env python3
"""Supply via pads over the partition's memories, against the memories' own M4 pins.

The partition's grid joins its M5 straps to the M4 supply pins of each memory through
vias whose M4 pad is 96 nm tall, an even multiple of M4's least width. Alone, such a pad
breaks M4.W.3, and with the memory's pins drawn it lies inside a pin and is part of it.
The memory has no layout, so this check places the pins from the memory's LEF and
requires every such pad to lie inside a pin of its own net. Given the top's DEF and a
list of drc markers, it also requires each M4.W.3 marker to lie on an edge of such a pad
in one of the partition's copies. It fails on any line of the inputs that it can't read.
"""

import argparse
import re
import sys

M4_LEAST_WIDTH_NM = 24
M4_W3_MOST_NM = 480


def fail(message):
    print(f"macro-pads: FAIL: {message}")
    sys.exit(1)


def read_lef_pins(path, macro):
    """Size and M4 supply rectangles (microns, by net) of one macro."""
    size = None
    pins = {}
    inside = False
    pin = None
    use = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = None
            elif words[0] == "USE" and pin is not None:
                use = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and use in ("POWER", "GROUND") and layer == "M4":
                rect = tuple(float(value) for value in words[1:5])
                pins.setdefault(pin, []).append(rect)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None or not pins:
        fail(f"{path} has no size or no M4 supply pins for {macro}")
    return size, pins


def place(rect, origin, orient, size):
    """A rectangle of a cell in the coordinates of its parent, for N, S, FN and FS."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orient} is not handled")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def read_def(path, master):
    """Units, die size, placed instances of one master and the supply vias' M4 pads."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    scale = 1.0 / int(units.group(1))
    die_size = ((int(die.group(3)) - int(die.group(1))) * scale, (int(die.group(4)) - int(die.group(2))) * scale)

    instances = []
    for match in re.finditer(r"^\s*- (\S+) " + re.escape(master) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;",
                             text, re.M):
        instances.append((match.group(1), (int(match.group(2)) * scale, int(match.group(3)) * scale), match.group(4)))

    via_pads = {}
    via_names = set()
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for definition in re.split(r"\n\s*- ", "\n" + vias.group(1))[1:]:
            name = definition.split()[0]
            via_names.add(name)
            pad = re.search(r"\+ RECT M4 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition)
            if pad:
                via_pads[name] = tuple(int(value) for value in pad.groups())

    pads = []
    nets = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not nets:
        fail(f"{path} has no SPECIALNETS section")
    net = None
    shape = re.compile(r"^(?:\+ ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)?((?: \( -?\d+ -?\d+ \))+)(?: (\S+))?(?: ;)?$")
    for line in nets.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        header = re.match(r"^- (\S+) ", line)
        if header:
            net = header.group(1)
            continue
        if line in (";",) or line.startswith("+ USE"):
            continue
        found = shape.match(line)
        if not found:
            fail(f"{path}: a special net line that this check can't read: {line}")
        points = re.findall(r"\( (-?\d+) (-?\d+) \)", found.group(3))
        via = found.group(4)
        if via is None:
            continue
        if via not in via_names:
            fail(f"{path}: via {via} has no definition in the DEF")
        if via not in via_pads:
            continue
        if len(points) != 1:
            fail(f"{path}: via {via} with {len(points)} points: {line}")
        x, y = (int(value) for value in points[0])
        x0, y0, x1, y1 = via_pads[via]
        pads.append((net, via, ((x + x0) * scale, (y + y0) * scale, (x + x1) * scale, (y + y1) * scale)))
    return scale, die_size, instances, pads


def inside(inner, outer, tolerance=0.0005):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the partition's routed DEF")
    parser.add_argument("--lef", required=True, help="the memory's LEF")
    parser.add_argument("--macro", required=True, help="the memory's master")
    parser.add_argument("--top-def", help="the top's DEF, whose instances of the partition are read")
    parser.add_argument("--partition", default="fxs_group", help="the partition's master in the top's DEF")
    parser.add_argument("--markers", help="drc markers, a line each: RULE X0 Y0 X1 Y1 (microns)")
    args = parser.parse_args()

    size, pins = read_lef_pins(args.lef, args.macro)
    _, die_size, instances, pads = read_def(args.def_path, args.macro)
    if not instances:
        fail(f"{args.def_path} places no {args.macro}")

    placed_pins = []
    for name, origin, orient in instances:
        for net, rects in pins.items():
            for rect in rects:
                placed_pins.append((name, net, place(rect, origin, orient, size)))

    # pads that M4.W.3 flags when alone: heights of an even multiple of the least width
    flagged = []
    for net, via, rect in pads:
        height_nm = round((rect[3] - rect[1]) * 1000)
        multiple = height_nm / M4_LEAST_WIDTH_NM
        if height_nm <= M4_W3_MOST_NM and multiple == int(multiple) and int(multiple) % 2 == 0:
            flagged.append((net, via, rect))
    if not flagged:
        fail(f"{args.def_path} has no supply via pad of an even multiple of {M4_LEAST_WIDTH_NM} nm")

    loose = []
    for net, via, rect in flagged:
        if not any(pin_net == net and inside(rect, pin_rect) for _, pin_net, pin_rect in placed_pins):
            loose.append((net, via, rect))
    print(f"macro-pads: {len(flagged)} supply via pads of an even multiple of {M4_LEAST_WIDTH_NM} nm in "
          f"{args.def_path}, {len(instances)} instances of {args.macro}")
    for net, via, rect in loose:
        print(f"  {via} of {net} at ({rect[0]:.3f}, {rect[1]:.3f}) lies inside no {net} pin of {args.macro}")
    if loose:
        fail(f"{len(loose)} pads lie outside their memory's pins")

    if args.markers:
        if not args.top_def:
            fail("--markers needs --top-def")
        _, _, copies, _ = read_def(args.top_def, args.partition)
        if not copies:
            fail(f"{args.top_def} places no {args.partition}")
        edges = []
        for copy, origin, orient in copies:
            for _, _, rect in flagged:
                x0, y0, x1, y1 = place(rect, origin, orient, die_size)
                edges.append((copy, x0, y0, y1))
                edges.append((copy, x1, y0, y1))
        markers = 0
        unexplained = []
        with open(args.markers) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if len(words) != 5:
                    fail(f"{args.markers}: a line that this check can't read: {line.strip()}")
                if words[0] != "M4.W.3":
                    continue
                markers += 1
                x0, y0, x1, y1 = (float(value) for value in words[1:])
                hit = [copy for copy, x, low, high in edges
                       if abs(x0 - x) < 0.0005 and abs(x1 - x) < 0.0005
                       and min(y0, y1) >= low - 0.0005 and max(y0, y1) <= high + 0.0005]
                if not hit:
                    unexplained.append(line.strip())
        print(f"macro-pads: {markers} M4.W.3 markers in {args.markers}, {markers - len(unexplained)} on such pads")
        for line in unexplained:
            print(f"  not on a pad over {args.macro}: {line}")
        if unexplained:
            fail(f"{len(unexplained)} M4.W.3 markers lie elsewhere")
    print("macro-pads: PASS")


if __name__ == "__main__":
    main()
