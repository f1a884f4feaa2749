import pya

# ARGUMENTS (given by klayout -rd)
platform = globals()["platform"]
in_def = globals()["in_def"]
out_png = globals()["out_png"]
shown = globals().get("layers", "M4 M7 PLACEMENT_BLK").split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(in_def, options, True)
view.max_hier()

# Only the named layers stay visible: by default the SRAM pins and supply
# bars (M4), the M7 straps and the notch blockage.
for layer in view.each_layer():
    name = layer.source.split("@")[0].strip()
    layer.visible = any(name == item or name.startswith(item + " ") or name.startswith(item + ".") for item in shown)

view.zoom_fit()
view.save_image(out_png, 900, 600)
print(f"PICTURE {out_png}")
