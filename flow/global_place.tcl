source [file dirname [info script]]/common.tcl

load_checkpoint 2_floorplan.odb
read_constraints func

# SETTINGS
# The small xp cells crowd M1 pin access, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set place_density 0.60

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# GLOBAL PLACEMENT
global_placement -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
stage_report 3_1_place_gp
save_checkpoint 3_1_place_gp.odb
