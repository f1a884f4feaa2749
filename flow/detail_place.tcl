source [file dirname [info script]]/common.tcl

load_checkpoint 3_2_scan_stitch.odb
read_constraints func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# ELECTRICAL REPAIR
# The scan enable and the new chain nets get their buffers here.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# TIMING REPAIR
# The wide selects (bank, read address, write data of the flag store) fan out
# over the whole macro row, and only timing repair sizes their trees.
repair_timing -setup -setup_margin 20 -max_buffer_percent 10 -verbose

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report 3_place
save_checkpoint 3_place.odb
