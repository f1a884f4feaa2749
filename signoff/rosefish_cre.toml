include = ["signoff/rosefish_cre.limits.toml", "signoff/rosefish_cre.power.toml"]
design = "design.json"

[files]
synth = "build/rosefish_cre/1_synth.v"
odb = "build/rosefish_cre/6_final.odb"
gds = "build/rosefish_cre/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128_pkg.sv", "tb/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "fragment ends from the receive pipeline carry no meaning for accumulation; every beat stands alone"
