#!/usr/bin/env python3
"""Floorplan picture of the chip or of one partition, drawn from the GDS by KLayout's Python module."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

# logic cells only, since fill, decap and tap cells would paint every row solid
SKIPPED_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BOUNDARY_LAYER = 100
# bins of about three pixels and a whole number of cell rows
DENSITY_BIN_PX = 3
ROW_PAIR_UM = 0.54
DENSITY_LEVELS = [0.1, 0.5, 0.7, 0.85, 0.95]
DENSITY_COLOURS = ["#e4eef7", "#c6dbef", "#9ecae1", "#6baed6", "#4292c6"]

PIN_LENGTH_PX = 7
PIN_WIDTH_PX = 1.2
PIN_INTERFACES = [
    ("switch", ["sw_*"], "#2e9e44"),
    ("PCS", ["pcs_*"], "#1b8fb5"),
    ("APB and sideband", ["apb_*", "pclk", "presetn", "rx_*"], "#a05a2c"),
    ("scan and test", ["scan_*", "test_mode"], "#8a8a8a"),
    ("clock", ["clk"], "#d62728"),
    ("reset", ["rst_n"], "#000000"),
    ("partition registers", ["cfg_*", "occ_*", "cal_*"], "#a05a2c"),
]
SUPPLY_NAMES = {"VDD", "VSS"}
PIN_LAYERS = {40, 60, 70}
LABEL_DATATYPE = 2

# the floorplan's placement of the partitions, by corner (north, east)
PLACEMENT_NAMES = {(False, False): "u_group0", (False, True): "u_group1", (True, False): "u_group2",
                   (True, True): "u_group3"}

OUTLINE_COLOUR = "#5a6e82"
PARTITION_FILL = "#f3f6f9"
BANK_COLOUR = "#e0892f"
MEMORY_COLOUR = "#8e5bb5"
HTREE_COLOUR = "#c01818"

# KLayout's default font, which is drawn in pixels whatever the zoom
FONT_WIDTH_PX = 7.3
FONT_HEIGHT_PX = 9
LEGEND_WIDTH_PX = 540
LEGEND_ROWS = 2
HTREE_WIDTH_PX = 2.0


def fail(message):
    sys.exit(f"floorplan-picture: {message}")


def colour(text):
    return int(text.lstrip("#"), 16)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def macro_boxes(cell, sizes):
    # the memories have no layout in the GDS, so their outlines come from the LEF
    boxes = {}
    for inst in cell.each_inst():
        name = inst.cell.name
        if name in sizes:
            width, height = sizes[name]
            boxes.setdefault(name, []).append(inst.dcplx_trans * db.DBox(0, 0, width, height))
    return boxes


def density(layout, cell, extent, bin_um):
    # a cell's footprint is its boundary layer, since wells and pins stick out of the row
    boundary = layout.find_layer(BOUNDARY_LAYER, 0)
    if boundary is None:
        fail(f"the GDS has no boundary layer {BOUNDARY_LAYER}/0")
    footprints = {}
    columns = int(numpy.ceil(extent.width() / bin_um))
    rows = int(numpy.ceil(extent.height() / bin_um))
    area = numpy.zeros((rows, columns))
    for inst in cell.each_inst():
        index = inst.cell_index
        if index not in footprints:
            child = inst.cell
            skipped = child.name.startswith("VIA") or SKIPPED_CELLS.match(child.name) or child.child_cells() > 0
            footprints[index] = None if skipped else child.dbbox_per_layer(boundary)
        footprint = footprints[index]
        if footprint is None or footprint.empty():
            continue
        box = inst.dcplx_trans * footprint

        # rows lie on whole bins in y, so a cell is split over the bins it spans in x alone
        row = int((box.center().y - extent.bottom) / bin_um)
        if not 0 <= row < rows:
            continue
        first = int((box.left - extent.left) / bin_um)
        last = int((box.right - extent.left - 1e-6) / bin_um)
        for column in range(max(first, 0), min(last, columns - 1) + 1):
            low = max(box.left, extent.left + column * bin_um)
            high = min(box.right, extent.left + (column + 1) * bin_um)
            area[row, column] += (high - low) * box.height()

    # a light blur, since single cells make the bins noisy
    padded = numpy.pad(area, 1, mode="edge")
    weights = numpy.array([1.0, 2.0, 1.0])
    area = sum(weights[i] * padded[i:i + rows, 1:-1] for i in range(3)) / 4
    padded = numpy.pad(area, ((0, 0), (1, 1)), mode="edge")
    area = sum(weights[i] * padded[:, i:i + columns] for i in range(3)) / 4
    return area / (bin_um * bin_um)


def insert_density(cell, layers, grid, extent, bin_um):
    for level in range(len(DENSITY_LEVELS)):
        low = DENSITY_LEVELS[level]
        high = DENSITY_LEVELS[level + 1] if level + 1 < len(DENSITY_LEVELS) else float("inf")
        region = db.Region()
        for row, column in zip(*numpy.nonzero((grid >= low) & (grid < high))):
            left = extent.left + column * bin_um
            bottom = extent.bottom + row * bin_um
            region.insert(db.DBox(left, bottom, left + bin_um, bottom + bin_um).to_itype(cell.layout().dbu))
        region.merge()
        cell.shapes(layers[level]).insert(region)


def inst_name(inst, parent):
    # GDS keeps no instance names, so a placement is named by its corner of the die
    box = inst.dbbox()
    die = parent.dbbox()
    north = box.center().y > die.center().y
    east = box.center().x > die.center().x
    return PLACEMENT_NAMES[(north, east)]


def pin_interface(name):
    for label, patterns, _ in PIN_INTERFACES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    fail(f"pin {name} belongs to no interface of the picture")


def insert_pins(source, cell, picture, layers, die, length, half):
    # a pin is a short bar outside the die at its label, since the pins themselves are
    # far below a pixel
    found = 0
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.layer not in PIN_LAYERS or info.datatype != LABEL_DATATYPE:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            name = shape.text_string
            if name in SUPPLY_NAMES:
                continue
            point = shape.dtext.trans.disp
            edges = {
                "west": abs(point.x - die.left),
                "east": abs(point.x - die.right),
                "south": abs(point.y - die.bottom),
                "north": abs(point.y - die.top),
            }
            edge = min(edges, key=edges.get)
            if edge == "west":
                box = db.DBox(die.left - length, point.y - half, die.left, point.y + half)
            elif edge == "east":
                box = db.DBox(die.right, point.y - half, die.right + length, point.y + half)
            elif edge == "south":
                box = db.DBox(point.x - half, die.bottom - length, point.x + half, die.bottom)
            else:
                box = db.DBox(point.x - half, die.top, point.x + half, die.top + length)
            picture.shapes(layers[pin_interface(name)]).insert(box)
            found += 1
    if not found:
        fail(f"no pin label found in {cell.name}")
    return found


def htree_paths(def_path):
    # the GDS carries no net names, so the tree's wires are read from the DEF
    try:
        stream = open(def_path)
    except OSError as error:
        fail(f"can't read {def_path}: {error}")
    units = None
    paths = []
    in_nets = False
    net = None
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif in_nets and words[:2] == ["END", "NETS"]:
                break
            elif in_nets and words[0] == "-":
                net = words[1]
            if not in_nets or net is None or not (net == "clk" or net.startswith("htree_")):
                continue
            match = re.search(r"(?:ROUTED|NEW) M\d+(?: \d+)? ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", line)
            if match is None or "RECT" in line:
                continue
            points = []
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: \d+)? \)", match.group(1)):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            if len(points) >= 2:
                paths.append([db.DPoint(x / units, y / units) for x, y in points])
    if units is None:
        fail(f"{def_path} gives no UNITS")
    if not paths:
        fail(f"{def_path} holds no routed wire of clk or an htree_ net")
    return paths


def add_layer(view, layout, layer, fill, frame=None, width=1):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour(fill)
    node.frame_color = colour(frame or fill)
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


# the picture's layout, with labels and swatches sized in pixels of the image
class Canvas:

    def __init__(self, layers, cell, um_per_pixel):
        self.layers = layers
        self.cell = cell
        self.um_per_pixel = um_per_pixel

    def text(self, text, x, y, halign=1, backed=True):
        label = db.DText(text, db.DTrans(db.DVector(x, y)))
        label.halign = halign
        label.valign = 1
        self.cell.shapes(self.layers["text"]).insert(label)
        if backed:
            width = (len(text) * FONT_WIDTH_PX + 4) * self.um_per_pixel
            height = (FONT_HEIGHT_PX + 2) * self.um_per_pixel
            left = {0: x - 2 * self.um_per_pixel, 1: x - width / 2, 2: x - width + 2 * self.um_per_pixel}[halign]
            self.cell.shapes(self.layers["label"]).insert(db.DBox(left, y - height / 2, left + width, y + height / 2))

    def legend(self, entries, left, top):
        size = FONT_HEIGHT_PX * self.um_per_pixel
        x = left
        right = left + LEGEND_WIDTH_PX * self.um_per_pixel
        for text, swatches in entries:
            width = (len(swatches) * (FONT_HEIGHT_PX + 1) + 5 + len(text) * FONT_WIDTH_PX + 20) * self.um_per_pixel
            if x + width > right and x > left:
                x = left
                top -= 2 * size
            for layer in swatches:
                self.cell.shapes(self.layers[layer]).insert(db.DBox(x, top - size, x + size, top))
                x += size + self.um_per_pixel
            self.text(text, x + 4 * self.um_per_pixel, top - size / 2, halign=0, backed=False)
            x += (len(text) * FONT_WIDTH_PX + 20) * self.um_per_pixel


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", help="the top's DEF, for the H-tree's wires")
parser.add_argument("--lef", action="append", default=[], help="LEF of a memory that has no layout")
parser.add_argument("--partition", help="draw this partition cell alone")
parser.add_argument("--width", type=int, default=560)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

source = db.Layout()
try:
    source.read(arguments.gds)
except RuntimeError as error:
    fail(f"can't read {arguments.gds}: {error}")
sizes = lef_sizes(arguments.lef)

if arguments.partition:
    top = source.cell(arguments.partition)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.partition}")
else:
    if len(source.top_cells()) != 1:
        fail(f"{arguments.gds} has {len(source.top_cells())} top cells")
    top = source.top_cell()
die = top.dbbox()
partition_name = arguments.partition or "fxs_group"
partition_cell = source.cell(partition_name)
if partition_cell is None:
    fail(f"{arguments.gds} has no cell {partition_name}")
partition_extent = partition_cell.dbbox()

# image, with room for the legend below the die
margin = 0.02 * die.width()
um_per_pixel = (die.width() + 2 * margin) / arguments.width
legend_height = LEGEND_ROWS * 2 * FONT_HEIGHT_PX * um_per_pixel
region = db.DBox(die.left - margin, die.bottom - margin - legend_height, die.right + margin, die.top + margin)
height = int(round(region.height() / um_per_pixel))
bin_um = max(1, round(DENSITY_BIN_PX * um_per_pixel / ROW_PAIR_UM)) * ROW_PAIR_UM

picture = db.Layout()
picture.dbu = 0.001
layer_names = ["die", "partition", "bank", "memory", "htree", "label", "text"]
layer_names += [f"density{level}" for level in range(len(DENSITY_LEVELS))]
layer_names += [label for label, _, _ in PIN_INTERFACES]
layers = {name: picture.layer(number, 0) for number, name in enumerate(layer_names, 1)}
density_layers = [layers[f"density{level}"] for level in range(len(DENSITY_LEVELS))]
canvas = Canvas(layers, picture.create_cell("floorplan"), um_per_pixel)
canvas.cell.shapes(layers["die"]).insert(die)

# partition
group = picture.create_cell(partition_name)
group.shapes(layers["partition"]).insert(partition_extent)
insert_density(group, density_layers, density(source, partition_cell, partition_extent, bin_um), partition_extent, bin_um)
banks = macro_boxes(partition_cell, sizes)
if not banks:
    fail(f"no memory of {partition_name} has a LEF size; give it with --lef")
for boxes in banks.values():
    for box in boxes:
        group.shapes(layers["bank"]).insert(box)

if arguments.partition:
    canvas.cell.insert(db.DCellInstArray(group.cell_index(), db.DTrans()))
    pins = insert_pins(source, partition_cell, canvas.cell, layers, die, PIN_LENGTH_PX * um_per_pixel,
                       PIN_WIDTH_PX / 2 * um_per_pixel)

    # labels by the pin groups
    text_x = die.right - 4 * um_per_pixel
    for label, words in (("switch", "switch lanes"), ("PCS", "PCS streams")):
        extent = db.DBox()
        for shape in canvas.cell.shapes(layers[label]).each():
            extent += shape.dbox
        if extent.empty():
            fail(f"no {label} pin in {partition_name}")
        canvas.text(words, text_x, extent.center().y, halign=2)
    canvas.text("registers, scan, clk", text_x, die.center().y - 8 * um_per_pixel, halign=2)
    legend_pins = [("switch", ["switch"]), ("PCS", ["PCS"]), ("registers", ["partition registers"]),
                   ("scan", ["scan and test"]), ("clock", ["clock"])]
else:
    # partitions as placed, then the spine
    placements = [inst for inst in top.each_inst() if inst.cell.name == partition_name]
    if len(placements) != 4:
        fail(f"expected 4 placements of {partition_name}, found {len(placements)}")
    for inst in placements:
        canvas.cell.insert(db.DCellInstArray(group.cell_index(), inst.dcplx_trans))
    insert_density(canvas.cell, density_layers, density(source, top, die, bin_um), die, bin_um)
    memories = macro_boxes(top, sizes)
    if not memories:
        fail("no memory of the top has a LEF size; give it with --lef")
    for boxes in memories.values():
        for box in boxes:
            canvas.cell.shapes(layers["memory"]).insert(box)
    if not arguments.def_file:
        fail("the chip's picture needs the top's DEF for the H-tree")
    for points in htree_paths(arguments.def_file):
        canvas.cell.shapes(layers["htree"]).insert(db.DPath(points, HTREE_WIDTH_PX * um_per_pixel))
    pins = insert_pins(source, top, canvas.cell, layers, die, PIN_LENGTH_PX * um_per_pixel,
                       PIN_WIDTH_PX / 2 * um_per_pixel)

    # labels
    boxes = [inst.dbbox() for inst in placements]
    names = [inst_name(inst, top) for inst in placements]
    for name, box in zip(names, boxes):
        canvas.text(name, box.center().x, box.center().y)
    spine_left = max(box.right for box in boxes if box.center().x < die.center().x)
    spine_right = min(box.left for box in boxes if box.center().x > die.center().x)
    channel_bottom = max(box.top for box in boxes if box.center().y < die.center().y)
    channel_top = min(box.bottom for box in boxes if box.center().y > die.center().y)
    canvas.text("spine", (spine_left + spine_right) / 2, channel_top + 0.75 * (die.top - channel_top))
    canvas.text("row channel", (die.left + spine_left) / 2, (channel_bottom + channel_top) / 2, backed=False)
    legend_pins = [("switch", ["switch"]), ("PCS", ["PCS"]), ("APB, sideband", ["APB and sideband"]),
                   ("scan", ["scan and test"])]

legend = [("cells, sparse to dense", [f"density{level}" for level in range(len(DENSITY_LEVELS))]),
          ("banks", ["bank"])]
if not arguments.partition:
    legend += [("pacing memories", ["memory"]), ("H-tree", ["htree"])]
legend += [(f"{words} pins", swatches) for words, swatches in legend_pins]
canvas.legend(legend, die.left, die.bottom - margin - 0.5 * FONT_HEIGHT_PX * um_per_pixel)

# view
view = lay.LayoutView()
for key, value in {
    "background-color": "#ffffff",
    "grid-visible": "false",
    "text-visible": "true",
    "text-color": "#202020",
    "text-font": "0",
    "cell-box-visible": "false",
}.items():
    view.set_config(key, value)
view.show_layout(picture, False)
view.active_cellview().cell = canvas.cell

# a layer further down the list is drawn over the ones above it
add_layer(view, picture, layers["die"], "#ffffff", "#9a9a9a")
add_layer(view, picture, layers["partition"], PARTITION_FILL, OUTLINE_COLOUR)
for level in range(len(DENSITY_LEVELS)):
    add_layer(view, picture, density_layers[level], DENSITY_COLOURS[level], width=0)
add_layer(view, picture, layers["bank"], BANK_COLOUR, "#8a4a10")
add_layer(view, picture, layers["memory"], MEMORY_COLOUR, "#4a2a66")
add_layer(view, picture, layers["htree"], HTREE_COLOUR)
for label, _, pin_colour in PIN_INTERFACES:
    add_layer(view, picture, layers[label], pin_colour)
# a fill of exactly the background colour is not drawn
add_layer(view, picture, layers["label"], "#fffffe", "#fffffe")
add_layer(view, picture, layers["text"], "#202020")

view.max_hier()
view.save_image_with_options(arguments.out, arguments.width, height, 0, 3, 0, region, False)
print(f"{arguments.out}: {arguments.width} x {height} px, {pins} pins, from {arguments.gds}")
