import re

import pya

# ARGUMENTS (given by klayout -rd)
platform = globals()["platform"]
in_def = globals()["in_def"]
out_png = globals()["out_png"]

# CELL SIZES
sizes = {}
for lef in ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "fakeram_256x128.lef"]:
    macro = None
    with open(f"{platform}/lef/{lef}") as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# PLACEMENT
# Each instance is drawn as a box in the colour of its class, from the DEF's
# components, with the die and the placement blockages.
units = 1000.0
die = None
boxes = {"macro": [], "register": [], "clock": [], "logic": [], "blockage": []}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
section = None
with open(in_def) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("BLOCKAGES"):
            section = "blockages"
        elif line.startswith("END"):
            section = None
        elif section == "components":
            match = component.match(line)
            if not match:
                continue
            master = match.group(2)
            x, y = int(match.group(3)), int(match.group(4))
            width, height = sizes.get(master, (0.0, 0.0))
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + int(width * units), y + int(height * units))
            if master.startswith("fakeram"):
                boxes["macro"].append(box)
            elif master.startswith(("SDF", "DFF")):
                boxes["register"].append(box)
            elif master.startswith(("ICG", "BUFx12f", "BUFx16f", "BUFx24")):
                boxes["clock"].append(box)
            elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                boxes["logic"].append(box)
        elif section == "blockages" and "RECT" in line:
            numbers = [int(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])]
            boxes["blockage"].append(tuple(numbers[:4]))

# DRAWING
layout = pya.Layout()
layout.dbu = 1.0 / units
cell = layout.create_cell("PICTURE")
colors = {"logic": 0x58a858, "register": 0xd04848, "clock": 0xf0c000, "macro": 0x3868c8, "blockage": 0x909090}
layers = {}
for number, kind in enumerate(["blockage", "logic", "register", "clock", "macro"]):
    layers[kind] = layout.layer(1000 + number, 0)
    for box in boxes[kind]:
        cell.shapes(layers[kind]).insert(pya.Box(*box))
outline = layout.layer(1100, 0)
cell.shapes(outline).insert(pya.Box(*die))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "PICTURE"
view.clear_layers()
for kind in ["macro", "clock", "register", "logic", "blockage"]:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[kind]
    properties.source_cellview = index
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 2 if kind == "blockage" else 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source_layer_index = outline
properties.source_cellview = index
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(out_png, 900, 600)
print(f"PICTURE {out_png}: {', '.join(f'{len(boxes[kind])} {kind}' for kind in boxes)}")
