source [file dirname [info script]]/common.tcl

load_checkpoint 5_1_grt.odb
set ::clock_tree_built 1
read_constraints func

# DETAILED ROUTE
# The router scales with threads and runs alone at this point of the flow.
set_thread_count 12
# The guides come from the database, as global routing left them.
set_routing_layers -signal M2-M7 -clock M4-M7
# A marker report after every iteration shows where the router is stuck.
detailed_route -output_drc $report_dir/5_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1

save_checkpoint 5_route.odb

# The routed timing comes from extracted parasitics, read into each corner;
# without read_spef the timer kept its placement estimates. The extraction
# drops the router's patch wires, so nothing is saved after it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_route_report.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route_report.spef
}
stage_report 5_route
