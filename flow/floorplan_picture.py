import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# UNITS
# Legend order. The key is the unit name used in the printed counts.
units = [
    ("ingress", "Ingress and converters", 0xe69f00),
    ("arbiter", "Arbiter and flags", 0x56b4e9),
    ("slice", "Slices and lane adders", 0x009e73),
    ("resolve", "Resolver and normalizers", 0xcc79a7),
    ("egress", "Egress", 0xd55e00),
    ("ring", "Ring node", 0x0072b2),
    ("other", "Other (clock tree, taps, glue)", 0xa8a8a8),
]
unit_names = [name for name, _, _ in units]

# The netlist is flat. Registers and the cells that drive named wires keep
# their hierarchical names, and the normalizers sit inside the egress.
prefixes = [
    ("u_egress.u_normalize_", "resolve"),
    ("u_ingress.", "ingress"),
    ("u_arbiter.", "arbiter"),
    ("u_flags.", "arbiter"),
    ("u_slice_", "slice"),
    ("u_resolve.", "resolve"),
    ("u_egress.", "egress"),
    ("u_ring_node.", "ring"),
    ("u_core_reset.", "other"),
    ("u_ring_reset.", "other"),
]
glue_names = re.compile(r"^(clkbuf_|clkload|delaybuf_|input\d|output\d|scan_in_buffer_|scan_out_buffer_|sram_clock_buffer_)")
clock_nets = re.compile(r"^(clknet_|delaynet_)")
macro_names = re.compile(r"^u_slice_(\d+)\W+u_bank_([ab])\W")

# Ports by interface, with their short labels
port_groups = [
    ("ingress (s_axis)", re.compile(r"^s_axis_")),
    ("clk, rst_n", re.compile(r"^(clk|rst_n)$")),
    ("ring", re.compile(r"^ring_")),
    ("scan", re.compile(r"^scan_")),
    ("egress (m_axis)", re.compile(r"^m_axis_")),
]


def fail(message):
    sys.stdout.flush()
    print(f"PICTURE error: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    return None


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/rosefish_cre/6_final.odb")
parser.add_argument("picture", nargs="?", default="doc/floorplan.png")
arguments = parser.parse_args()
if not os.path.isfile(arguments.database):
    fail(f"no database at {arguments.database}")

# DATABASE DUMP
dumper = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_picture.tcl")
with tempfile.TemporaryDirectory() as work:
    dump = os.path.join(work, "dump.txt")
    environment = dict(os.environ, PICTURE_DB=os.path.abspath(arguments.database), PICTURE_DUMP=dump)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", dumper],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(dump):
        fail(f"openroad could not read {arguments.database}\n{result.stdout}{result.stderr}")
    with open(dump) as stream:
        lines = [line.split() for line in stream]
if not lines or lines[-1] != ["end"]:
    fail("the database dump is incomplete")

dbu = 1000
die = None
blockages = []
ports = []
cells = []
for words in lines:
    if words[0] == "dbu":
        dbu = int(words[1])
    elif words[0] == "die":
        die = db.Box(*[int(value) for value in words[1:5]])
    elif words[0] == "blockage":
        blockages.append(db.Box(*[int(value) for value in words[1:5]]))
    elif words[0] == "port":
        ports.append((words[1], db.Box(*[int(value) for value in words[2:6]])))
    elif words[0] == "inst":
        pins = []
        for pin in words[7:]:
            match = re.match(r"([^<>]+)([<>])(.*)$", pin)
            pins.append((match.group(1), match.group(2) == ">", match.group(3)))
        cells.append((words[1], words[2], db.Box(*[int(value) for value in words[3:7]]), pins))

# NOTCH
# The die is a rectangle. The notch is the placement blockage in its
# upper-right corner, and the L is what remains.
notches = [box for box in blockages if box.right == die.right and box.top == die.top]
if len(notches) != 1:
    fail(f"expected one placement blockage in the upper-right corner of the die, found {len(notches)}")
notch = notches[0]
outline = db.Region(die) - db.Region(notch)

# MACROS
macros = []
for name, master, box, pins in cells:
    if master.startswith("fakeram"):
        match = macro_names.match(name)
        if not match:
            fail(f"cannot tell slice and bank of macro {name}")
        macros.append((int(match.group(1)), match.group(2), box))
if not macros:
    fail("no SRAM macros in the database")

# NAMED CELLS
labels = {}
for index, (name, master, box, pins) in enumerate(cells):
    if master.startswith("fakeram"):
        continue
    outputs = [net for _, output, net in pins if output]
    if master.startswith("TAPCELL") or glue_names.match(name) or any(clock_nets.match(net) for net in outputs):
        labels[index] = "other"
        continue
    unit = unit_of(name)
    if unit is None:
        for net in outputs:
            unit = unit_of(net)
            if unit:
                break
    if unit:
        labels[index] = unit

# CONNECTED CELLS
# An unnamed cell takes the unit that most of its labelled neighbours have,
# round by round until no cell changes. Clock pins and nets of more than 24
# pins are left out, because resets, scan enable and clocks join every unit.
# Glue never spreads, so that the port buffers do not claim the logic behind
# them.
net_cells = collections.defaultdict(list)
for index, (name, master, box, pins) in enumerate(cells):
    for pin, output, net in pins:
        if pin != "CLK":
            net_cells[net].append(index)
neighbours = collections.defaultdict(list)
for net, members in net_cells.items():
    if len(members) > 24:
        continue
    for first in members:
        for second in members:
            if first != second:
                neighbours[first].append(second)

unlabelled = {index for index, cell in enumerate(cells) if index not in labels and not cell[1].startswith("fakeram")}
while True:
    assigned = {}
    for index in unlabelled:
        votes = collections.Counter(labels[other] for other in neighbours[index] if labels.get(other, "other") != "other")
        if votes:
            assigned[index] = votes.most_common(1)[0][0]
    if not assigned:
        break
    labels.update(assigned)
    unlabelled -= assigned.keys()

# What is left is reached only through the resets, scan enable and the scan
# ports: buffer trees and hold chains of the top level, so glue.
port_nets = {name for name, _ in ports}
cell_nets = collections.defaultdict(list)
for index in unlabelled:
    for _, _, net in cells[index][3]:
        cell_nets[index].append(net)
glue = [index for index in unlabelled
        if any(net in port_nets or any(labels.get(other) == "other" for other in net_cells[net]) for net in cell_nets[index])]
while glue:
    for index in glue:
        labels[index] = "other"
        unlabelled.discard(index)
    glue = [index for index in unlabelled
            if any(labels.get(other) == "other" for net in cell_nets[index] for other in net_cells[net])]

# COUNTS
count = collections.Counter()
area = collections.Counter()
for index, (name, master, box, pins) in enumerate(cells):
    if master.startswith("fakeram"):
        continue
    unit = labels.get(index, "unassigned")
    count[unit] += 1
    area[unit] += box.area() / dbu / dbu
total_area = sum(area.values())
for unit in unit_names + ["unassigned"]:
    if count[unit]:
        print(f"PICTURE {unit:<10} {count[unit]:6d} cells {area[unit]:8.1f} um2 {100.0 * area[unit] / total_area:5.1f}%")
print(f"PICTURE {len(macros)} macros, {sum(count.values())} cells, {total_area:.1f} um2 without fill")
if area["unassigned"] > 0.02 * total_area:
    fail(f"{100.0 * area['unassigned'] / total_area:.1f}% of the cell area belongs to no unit")

# PIN EDGES
# Each port is put on the die edge or the notch edge that its pin touches.
edges = collections.defaultdict(list)
for name, box in ports:
    group = next((label for label, pattern in port_groups if pattern.match(name)), None)
    if group is None:
        fail(f"port {name} belongs to no interface")
    if box.left <= die.left:
        edge = "left"
    elif box.bottom <= die.bottom:
        edge = "bottom"
    elif box.right >= die.right:
        edge = "right"
    elif box.top >= die.top:
        edge = "top"
    elif box.right == notch.left and box.bottom >= notch.bottom:
        edge = "notch"
    elif box.top == notch.bottom and box.left >= notch.left:
        edge = "notch bottom"
    else:
        fail(f"port {name} is on no edge")
    edges[(group, edge)].append(box)
for label, _ in port_groups:
    if not any(group == label for group, _ in edges):
        fail(f"no ports of {label}")

# BINS
# Cells are gathered into 2 um bins, and each bin is drawn in the colour of
# the unit with most area in it. Single cells would blend into noise at this
# scale.
bin_size = 2 * dbu
bin_area = collections.defaultdict(collections.Counter)
for index, (name, master, box, pins) in enumerate(cells):
    if master.startswith("fakeram"):
        continue
    center = box.center()
    bin_area[(center.x // bin_size, center.y // bin_size)][labels.get(index, "other")] += box.area()
regions = {unit: db.Region() for unit in unit_names}
for (column, row), share in bin_area.items():
    if sum(share.values()) < 0.25 * bin_size * bin_size:
        continue
    unit = share.most_common(1)[0][0]
    regions[unit].insert(db.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size))
for unit in unit_names:
    regions[unit] = regions[unit].merged() & outline

# DRAWING
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("FLOORPLAN")
styles = []


def layer(colour, frame=None, pattern=0, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, colour if frame is None else frame, pattern, width))
    return top.shapes(index)


text_font = db.TextGenerator.default_generator()


def text(shapes, string, x, y, height, align="center", rotate=False):
    region = text_font.text(string, layout.dbu, height / 0.7)
    box = region.bbox()
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
    dx = {"left": -box.left, "center": -box.center().x, "right": -box.right}[align]
    shapes.insert(region.moved(round(x * dbu) + dx, round(y * dbu) - box.center().y))


um = float(dbu)
core_shapes = layer(0xf2f2f2, frame=0x000000, width=2)
core_shapes.insert(outline)
notch_shapes = layer(0xffffff, frame=0x808080, pattern=5)
notch_shapes.insert(notch)
for unit, _, colour in units:
    layer(colour).insert(regions[unit])
macro_shapes = layer(0x4a5560, frame=0x2a3540)
macro_text = layer(0xffffff)
for slice_number, bank, box in macros:
    macro_shapes.insert(box)
    center = box.center()
    text(macro_text, f"slice {slice_number} bank {bank}", center.x / um, center.y / um, 4.0, rotate=True)

pin_shapes = layer(0x202020)
pin_text = layer(0x202020)
notch_text = layer(0x606060)
for (group, edge), boxes in edges.items():
    span = db.Box()
    for box in boxes:
        span += box
    if edge in ("left", "right", "notch"):
        x = span.left if edge == "left" else span.right
        side = -1 if edge == "left" else 1
        bar = db.Box(x + side * 0.5 * dbu, span.bottom, x + side * 2.0 * dbu, span.top)
        pin_shapes.insert(bar)
        label_x = (x / um) + side * 4.5
        text(pin_text, group, label_x, span.center().y / um, 4.0, rotate=True)
    else:
        y = span.bottom if edge == "bottom" else span.top
        side = -1 if edge == "bottom" else 1
        bar = db.Box(span.left, y + side * 0.5 * dbu, span.right, y + side * 2.0 * dbu)
        pin_shapes.insert(bar)
        text(pin_text, group, span.center().x / um, y / um + side * 6.0, 4.0)
notch_center = notch.center()
text(notch_text, "notch: transmit scheduler", notch_center.x / um + 5.0, notch_center.y / um + 3.5, 4.0)
text(notch_text, "(neighbouring block)", notch_center.x / um + 5.0, notch_center.y / um - 3.5, 4.0)

# LEGEND
legend_text = layer(0x202020)
legend_top = die.bottom / um - 16.0
entries = [(label, colour) for _, label, colour in units] + [("SRAM 256x128", 0x4a5560)]
rows = (len(entries) + 1) // 2
for number, (label, colour) in enumerate(entries):
    x = die.left / um + 4.0 + (number // rows) * 140.0
    y = legend_top - (number % rows) * 8.0
    layer(colour, frame=0x404040).insert(db.Box(round(x * dbu), round((y - 2.5) * dbu), round((x + 5.0) * dbu), round((y + 2.5) * dbu)))
    text(legend_text, label, x + 8.0, y, 4.0, align="left")
scale_x = die.right / um - 54.0
scale_y = legend_top - (rows - 1) * 8.0
pin_shapes.insert(db.Box(round(scale_x * dbu), round((scale_y - 0.6) * dbu), round((scale_x + 50.0) * dbu), round((scale_y + 0.6) * dbu)))
text(legend_text, "50 um", scale_x + 25.0, scale_y + 5.0, 4.0)

# IMAGE
view = lay.LayoutView()
view_index = view.create_layout(True)
view.cellview(view_index).layout().assign(layout)
view.cellview(view_index).cell_name = "FLOORPLAN"
view.clear_layers()
for index, fill, frame, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = view_index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

extent = top.bbox().enlarged(round(3 * dbu), round(3 * dbu))
width = 900
height = round(width * extent.height() / extent.width())
os.makedirs(os.path.dirname(os.path.abspath(arguments.picture)), exist_ok=True)
partial = arguments.picture + ".partial"
view.save_image_with_options(partial, width, height, 0, 3, 0, db.DBox(extent.left / um, extent.bottom / um, extent.right / um, extent.top / um), False)
os.replace(partial, arguments.picture)
print(f"PICTURE {arguments.picture}: {width} x {height} px, {os.path.getsize(arguments.picture) // 1024} kB")
