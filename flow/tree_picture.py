import argparse
import collections
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# KINDS
# Key and title label; buffers and inverters take their level's colour
kinds = [
    ("buffer", "buffers"),
    ("sram", "SRAM buffers"),
    ("inverter", "inverters"),
    ("gate", "clock gates"),
    ("delay", "delay buffers"),
]
kind_labels = dict(kinds)
kind_colours = {"gate": 0xff00cc, "delay": 0x202020}
macro_colour = 0xdde3ea

# Level colours walk the hues from the root to the leaves, so neighbouring
# levels differ; a tree deeper than the list repeats its last colour.
level_colours = [
    0x1b1464, 0x2e3192, 0x1f5fd6, 0x1c9ad6, 0x17b3a3, 0x1e9e4a, 0x7cc242, 0xc9c21a,
    0xf2a900, 0xf06a00, 0xd7301f, 0x7b3294, 0x8c510a, 0x4d4d4d, 0x9e9ac8, 0xbdbdbd,
]


def fail(message):
    sys.stdout.flush()
    print(f"PICTURE error: {message}", file=sys.stderr)
    sys.exit(1)


def darker(colour):
    return sum(int(((colour >> shift) & 0xff) * 0.6) << shift for shift in (16, 8, 0))


def kind_of(name, master):
    if name.startswith("clock_delay_"):
        return "delay"
    if name.startswith("sram_clock_buffer_"):
        return "sram"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    return "buffer"


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
arguments = parser.parse_args()
if not os.path.isfile(arguments.database):
    fail(f"no database at {arguments.database}")

# DATABASE DUMP
dumper = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tree_picture.tcl")
with tempfile.TemporaryDirectory() as work:
    dump = os.path.join(work, "dump.txt")
    environment = dict(os.environ, PICTURE_DB=os.path.abspath(arguments.database), PICTURE_DUMP=dump)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", dumper],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(dump):
        fail(f"openroad could not dump the clock tree of {arguments.database}\n{result.stdout}{result.stderr}")
    with open(dump) as stream:
        lines = [line.split() for line in stream]
if not lines or lines[-1] != ["end"]:
    fail("the database dump is empty or incomplete")

# Every line is checked, so that a change of the dump cannot pass unseen.
fields = {"dbu": 2, "die": 5, "blockage": 5, "macro": 6, "port": 4, "cell": 9, "end": 1}
dbu = None
die = None
blockages = []
macros = []
port_sinks = 0
cells = {}
order = []
for number, words in enumerate(lines, 1):
    if not words or fields.get(words[0]) != len(words):
        fail(f"dump line {number} is not understood: {' '.join(words)}")
    try:
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "die":
            die = db.Box(*[int(value) for value in words[1:5]])
        elif words[0] == "blockage":
            blockages.append(db.Box(*[int(value) for value in words[1:5]]))
        elif words[0] == "macro":
            macros.append(db.Box(*[int(value) for value in words[2:6]]))
        elif words[0] == "port":
            port_sinks = int(words[2]) + int(words[3])
        elif words[0] == "cell":
            name, master, driver = words[1], words[2], words[6]
            x, y, level, sinks, others = [int(value) for value in (words[3], words[4], words[5], words[7], words[8])]
            if (driver == "-") != (level == 0) or (driver != "-" and cells.get(driver, {}).get("level") != level - 1):
                fail(f"dump line {number}: cell {name} at level {level} has driver {driver}")
            cells[name] = dict(master=master, x=x, y=y, level=level, driver=driver, sinks=sinks,
                               others=others, kind=kind_of(name, master))
            order.append(name)
    except ValueError:
        fail(f"dump line {number} has a field that is not a number: {' '.join(words)}")
if dbu is None or die is None:
    fail("the dump has no die area or units")
if not cells:
    fail("no clock tree cells below the net clk")
if port_sinks:
    print(f"PICTURE warning: {port_sinks} loads hang on the net clk itself")
others = sum(cell["others"] for cell in cells.values())
if others:
    print(f"PICTURE warning: {others} clock loads are neither tree cells, registers nor SRAMs")

# COUNTS
deepest = max(cell["level"] for cell in cells.values())
per_level = collections.Counter(cell["level"] for cell in cells.values())
per_kind = collections.Counter(cell["kind"] for cell in cells.values())
sinks = sum(cell["sinks"] for cell in cells.values())
for level in range(deepest + 1):
    share = collections.Counter(cells[name]["kind"] for name in order if cells[name]["level"] == level)
    detail = ", ".join(f"{share[key]} {kind_labels[key]}" for key, _ in kinds if share[key])
    print(f"PICTURE level {level:2d} {per_level[level]:5d} cells ({detail})")
summary = ", ".join(f"{per_kind[key]} {label}" for key, label in kinds)
print(f"PICTURE {len(cells)} tree cells: {summary}; {sinks} sinks, {len(macros)} macros")

# DRAWING
# Shapes are drawn in um. Later layers are drawn over earlier ones, so the
# deep levels go first and the trunk stays on top of the leaves. The view
# marks every text origin with a dot in the frame colour of its layer, so the
# text layer is white like the margin the texts stand in.
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("TREE")
styles = []


def layer(fill, frame=None, pattern=0, width=0):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame, pattern, width))
    return top.shapes(index)


def text(shapes, string, x, y, halign=db.Text.HAlignLeft):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.size = 3.2
    label.font = 2
    label.halign = halign
    label.valign = db.Text.VAlignCenter
    shapes.insert(label)


def square(shapes, center, size):
    shapes.insert(db.DBox(center.x - size / 2, center.y - size / 2, center.x + size / 2, center.y + size / 2))


def diamond(shapes, center, size):
    half = size / 2
    shapes.insert(db.DPolygon([center + db.DVector(-half, 0), center + db.DVector(0, half),
                               center + db.DVector(half, 0), center + db.DVector(0, -half)]))


# Outline, notch and macros
# The notch is the blockage in the upper-right corner of the die.
die_box = die.to_dtype(layout.dbu)
notches = db.Region()
for box in blockages:
    if box.right == die.right and box.top == die.top:
        notches.insert(box)
layer(0xf7f7f7, frame=0x000000, width=3).insert(db.Region(die) - notches)
notch_shapes = layer(0xd0d0d0, frame=0x909090, pattern=-1)
for box in blockages:
    notch_shapes.insert(box)
macro_shapes = layer(macro_colour, frame=0x8a96a3)
for box in macros:
    macro_shapes.insert(box)

# Trunk lines, by the child's level
colours = [level_colours[min(level, len(level_colours) - 1)] for level in range(deepest + 1)]
centers = {name: db.DPoint(cell["x"] * layout.dbu, cell["y"] * layout.dbu) for name, cell in cells.items()}
for level in range(deepest, 0, -1):
    width = 0.8 if level <= 3 else 0.45 if level <= 7 else 0.25
    shapes = layer(colours[level])
    for name in order:
        cell = cells[name]
        if cell["level"] == level:
            shapes.insert(db.DPath([centers[cell["driver"]], centers[name]], width))

# Tree cells
for level in range(deepest, -1, -1):
    size = 2.4 if level <= 3 else 1.5
    shapes = layer(colours[level], frame=darker(colours[level]))
    for name in order:
        if cells[name]["level"] == level and cells[name]["kind"] in ("buffer", "sram", "inverter"):
            square(shapes, centers[name], size)
gate_shapes = layer(kind_colours["gate"], frame=0x000000)
delay_shapes = layer(kind_colours["delay"])
for name in order:
    if cells[name]["kind"] == "gate":
        square(gate_shapes, centers[name], 2.6)
    elif cells[name]["kind"] == "delay":
        diamond(delay_shapes, centers[name], 1.4)

# TITLE AND LEGEND
text_shapes = layer(0xffffff)
title_y = die_box.top + 11.0
text(text_shapes, f"Clock tree of clk, {os.path.basename(arguments.database)}: {len(cells)} cells in {deepest + 1} levels, {sinks} sinks", die_box.left, title_y)
text(text_shapes, summary, die_box.left, title_y - 5.0)

# Levels in a row, kinds below
legend_y = die_box.bottom - 7.0
text(text_shapes, "Level", die_box.left, legend_y)
shown = min(deepest, len(level_colours) - 1)
for level in range(shown + 1):
    x = die_box.left + 18.0 + level * 12.0
    square(layer(colours[level], frame=darker(colours[level])), db.DPoint(x, legend_y), 3.6)
    label = f"{level}+" if level == shown and deepest > shown else str(level)
    text(text_shapes, label, x + 2.8, legend_y)

kind_y = legend_y - 7.0
middle = colours[deepest // 2]
entries = [
    ("buffer or inverter", layer(middle, frame=darker(middle)), square),
    ("clock gate", layer(kind_colours["gate"], frame=0x000000), square),
    ("delay buffer", layer(kind_colours["delay"]), diamond),
    ("SRAM 256x128", layer(macro_colour, frame=0x8a96a3), square),
]
x = die_box.left + 1.8
for label, shapes, mark in entries:
    mark(shapes, db.DPoint(x, kind_y), 3.6)
    text(text_shapes, label, x + 3.6, kind_y)
    x += 10.0 + 2.7 * len(label)

# Scale bar
scale_shapes = layer(0x202020)
scale_shapes.insert(db.DBox(die_box.right - 50.0, kind_y - 0.4, die_box.right, kind_y + 0.4))
text(text_shapes, "50 um", die_box.right - 25.0, kind_y + 3.5, halign=db.Text.HAlignCenter)

# IMAGE
view = lay.LayoutView()
view_index = view.create_layout(True)
view.cellview(view_index).layout().assign(layout)
view.cellview(view_index).cell_name = "TREE"
view.clear_layers()

# The stock hatches fade in an oversampled image, so the notch gets a coarse
# one of its own.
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
extent = db.DBox(die_box.left - 3.0, kind_y - 4.0, die_box.right + 3.0, title_y + 4.0)
width = 1000
height = round(width * extent.height() / extent.width())
os.makedirs(os.path.dirname(os.path.abspath(arguments.picture)), exist_ok=True)
partial = arguments.picture + ".partial"
try:
    view.save_image_with_options(partial, width, height, 2, 2, 0, extent, False)
    os.replace(partial, arguments.picture)
finally:
    if os.path.exists(partial):
        os.remove(partial)
print(f"PICTURE {arguments.picture}: {width} x {height} px, {os.path.getsize(arguments.picture) // 1024} kB")
