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
# Key, legend label, colour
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
macro_colour = 0xdde3ea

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
hierarchical_name = re.compile(r"^u_\w+\.")
glue_names = re.compile(r"^(clkbuf_|clkload|delaybuf_|input\d|output\d|scan_in_buffer_|scan_out_buffer_|sram_clock_buffer_)")
clock_nets = re.compile(r"^(clknet_|delaynet_)")
macro_names = re.compile(r"^u_slice_(\d+)\W+u_bank_([ab])\W")

# Pin groups and their labels
port_groups = [
    (("ingress", "s_axis_*"), re.compile(r"^s_axis_")),
    (("clk", "rst_n"), re.compile(r"^(clk|rst_n)$")),
    (("ring", "ring_*"), re.compile(r"^ring_")),
    (("scan", "scan_*"), re.compile(r"^scan_")),
    (("egress", "m_axis_*"), re.compile(r"^m_axis_")),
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
        if words[3] in ("NONE", "UNPLACED"):
            fail(f"cell {words[1]} is not placed")
        pins = []
        for pin in words[8:]:
            match = re.match(r"([^<>]+)([<>])(.*)$", pin)
            pins.append((match.group(1), match.group(2) == ">", match.group(3)))
        cells.append((words[1], words[2], db.Box(*[int(value) for value in words[4:8]]), pins))
if die is None or not cells:
    fail("the database holds no cells")

# NOTCH
# The die is the bounding box, and the notch is its hard placement blockage.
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
# A register's output net may carry the name of the wire that receives it in
# the next unit, so only logic cells are labelled by the net they drive. A
# hierarchical name outside the table stays unassigned.
registers = {index for index, cell in enumerate(cells) if any(pin == "CLK" for pin, _, _ in cell[3])}
labels = {}
for index, (name, master, box, pins) in enumerate(cells):
    if master.startswith("fakeram"):
        continue
    outputs = [net for _, output, net in pins if output]
    if master.startswith("TAPCELL") or glue_names.match(name) or any(clock_nets.match(net) for net in outputs):
        labels[index] = "other"
        continue
    unit = unit_of(name)
    if unit is None and hierarchical_name.match(name):
        unit = "unassigned"
    if unit is None and index not in registers:
        for net in outputs:
            unit = unit_of(net)
            if unit:
                break
    if unit:
        labels[index] = unit

# CONNECTED CELLS
# An unnamed cell takes the unit that most of its labelled neighbours have,
# round by round. Clock pins and wide nets are left out, because resets, scan
# enable and clocks reach every unit. A register votes by its D input only,
# because the output registers of a unit are named after the top-level wire.
# Glue never spreads, so that the port buffers do not claim the logic behind
# them.
wide_net = 24
net_cells = collections.defaultdict(list)
for index, (name, master, box, pins) in enumerate(cells):
    for pin, output, net in pins:
        if pin != "CLK":
            net_cells[net].append((index, pin))
neighbours = collections.defaultdict(list)
for net, members in net_cells.items():
    if len(members) > wide_net:
        continue
    for first, pin in members:
        if first in registers and pin != "D":
            continue
        neighbours[first].extend(second for second, _ in members if second != first)

# Unit votes
unlabelled = {index for index, cell in enumerate(cells) if index not in labels and not cell[1].startswith("fakeram")}
while True:
    assigned = {}
    for index in unlabelled:
        votes = collections.Counter(labels[other] for other in neighbours[index]
                                    if labels.get(other, "other") not in ("other", "unassigned"))
        if votes:
            assigned[index] = votes.most_common(1)[0][0]
    if not assigned:
        break
    labels.update(assigned)
    unlabelled -= assigned.keys()

# What is left hangs only on the wide nets or the scan ports: the reset and
# scan-enable buffer trees and the hold chains behind scan_in, which are glue.
port_nets = {name for name, _ in ports}
glue = [index for index in unlabelled
        if any(net in port_nets or len(net_cells[net]) > wide_net for _, _, net in cells[index][3])]
while glue:
    for index in glue:
        labels[index] = "other"
        unlabelled.discard(index)
    glue = [index for index in unlabelled
            if any(labels.get(other) == "other" for _, _, net in cells[index][3] for other, _ in net_cells[net])]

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
        edge = "notch side"
    elif box.top == notch.bottom and box.left >= notch.left:
        edge = "notch floor"
    else:
        fail(f"port {name} is on no edge")
    edges[(group, edge)].append(box)
for label, _ in port_groups:
    if not any(group == label for group, _ in edges):
        fail(f"no ports of {label[0]}")

# BINS
# Dominant unit per 2 um bin
bin_size = 2 * dbu
bin_area = collections.defaultdict(collections.Counter)
for index, (name, master, box, pins) in enumerate(cells):
    if master.startswith("fakeram"):
        continue
    center = box.center()
    bin_area[(center.x // bin_size, center.y // bin_size)][labels.get(index, "other")] += box.area()
regions = {unit: db.Region() for unit in unit_names}
for (column, row), share in bin_area.items():
    if sum(share.values()) < 0.1 * bin_size * bin_size:
        continue
    unit = share.most_common(1)[0][0]
    if unit == "unassigned":
        unit = "other"
    regions[unit].insert(db.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size))
for unit in unit_names:
    regions[unit] = regions[unit].merged() & outline

# DRAWING
# Shapes are drawn in um. The view marks every text origin with a dot in the
# frame colour of its layer, so a text layer's frame takes the colour beneath
# the origin and all texts take one colour of their own.
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("FLOORPLAN")
styles = []


def layer(fill, frame=None, pattern=0, width=0):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame, pattern, width))
    return top.shapes(index)


def text(shapes, string, x, y, halign=db.Text.HAlignCenter, rotate=False):
    label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
    label.size = 4.0
    label.font = 2
    label.halign = halign
    label.valign = db.Text.VAlignCenter
    shapes.insert(label)


# Outline, notch, units and macros
die_box = die.to_dtype(layout.dbu)
notch_box = notch.to_dtype(layout.dbu)
layer(0xf2f2f2, frame=0x000000, width=4).insert(outline)
layer(0xd0d0d0, frame=0x909090, pattern=-1).insert(notch)
for unit, _, colour in units:
    layer(colour).insert(regions[unit])

macro_shapes = layer(macro_colour, frame=0x3a4550, width=2)
macro_text = layer(macro_colour)
for slice_number, bank, box in macros:
    macro_shapes.insert(box)
    center = box.to_dtype(layout.dbu).center()
    text(macro_text, f"slice {slice_number} bank {bank}", center.x, center.y, rotate=True)

# Notch label
notch_x = (notch_box.left + 30.0 + notch_box.right) / 2
notch_y = notch_box.center().y
plates = layer(0xffffff)
plates.insert(db.DBox(notch_x - 36.0, notch_y - 10.0, notch_x + 36.0, notch_y + 10.0))
notch_text = layer(0xffffff)
text(notch_text, "Notch", notch_x, notch_y + 6.0)
text(notch_text, "transmit scheduler", notch_x, notch_y)
text(notch_text, "(neighbouring block)", notch_x, notch_y - 6.0)

# PIN MARKS
# Bar and label per interface
pin_shapes = layer(0x202020)
pin_text = layer(0xffffff)
for (group, edge), boxes in edges.items():
    span = db.Box()
    for box in boxes:
        span += box
    span = span.to_dtype(layout.dbu)
    center = span.center()
    if edge in ("left", "right", "notch side"):
        side = -1.0 if edge == "left" else 1.0
        x = span.left if edge == "left" else span.right
        length = max(span.height(), 3.0)
        pin_shapes.insert(db.DBox(x + side * 0.5, center.y - length / 2, x + side * 2.0, center.y + length / 2))
        halign = db.Text.HAlignRight if edge == "left" else db.Text.HAlignLeft
        if edge == "notch side":
            plates.insert(db.DBox(x + 2.5, center.y - 6.0, x + 4.0 + 3.2 * max(len(line) for line in group), center.y + 6.0))
        text(pin_text, group[0], x + side * 3.5, center.y + 2.6, halign)
        text(pin_text, group[1], x + side * 3.5, center.y - 2.6, halign)
    else:
        side = -1.0 if edge == "bottom" else 1.0
        y = span.bottom if edge == "bottom" else span.top
        length = max(span.width(), 3.0)
        pin_shapes.insert(db.DBox(center.x - length / 2, y + side * 0.5, center.x + length / 2, y + side * 2.0))
        text(pin_text, group[0], center.x, y + side * 5.5)
        text(pin_text, group[1], center.x, y + side * 10.7)

# LEGEND
entries = [(label, colour) for _, label, colour in units] + [("SRAM 256x128", macro_colour)]
rows = (len(entries) + 1) // 2
legend_top = die_box.bottom - 22.0
for number, (label, colour) in enumerate(entries):
    x = die_box.left + (number // rows) * 110.0
    y = legend_top - (number % rows) * 7.0
    layer(colour, frame=0x202020).insert(db.DBox(x, y - 2.2, x + 4.4, y + 2.2))
    text(pin_text, label, x + 7.0, y, db.Text.HAlignLeft)

# Scale bar
scale_y = legend_top - (rows - 1) * 7.0
pin_shapes.insert(db.DBox(die_box.right - 50.0, scale_y - 0.5, die_box.right, scale_y + 0.5))
text(pin_text, "50 um", die_box.right - 25.0, scale_y + 4.0)

# IMAGE
view = lay.LayoutView()
view_index = view.create_layout(True)
view.cellview(view_index).layout().assign(layout)
view.cellview(view_index).cell_name = "FLOORPLAN"
view.clear_layers()

# The stock hatches fade at three times oversampling, so the notch gets a
# coarse one of its own.
hatch = view.add_stipple("notch", [sum(1 << column for column in range(32) if (column + row) % 24 < 3) for row in range(32)], 32)
for index, fill, frame, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = view_index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = hatch if pattern < 0 else pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#202020")
view.max_hier()

# The extent is set by hand, because the cell's box does not count the text.
extent = db.DBox(die_box.left - 36.0, scale_y - 5.0, die_box.right + 4.0, die_box.top + 4.0)
width = 900
height = round(width * extent.height() / extent.width())
os.makedirs(os.path.dirname(os.path.abspath(arguments.picture)), exist_ok=True)
partial = arguments.picture + ".partial"
try:
    view.save_image_with_options(partial, width, height, 2, 3, 0, extent, False)
    os.replace(partial, arguments.picture)
finally:
    if os.path.exists(partial):
        os.remove(partial)
print(f"PICTURE {arguments.picture}: {width} x {height} px, {os.path.getsize(arguments.picture) // 1024} kB")
