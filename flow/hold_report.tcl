source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/flavours.tcl

# ROUTED HOLD REPAIR, REPORT
# The repair's own session times incrementally after many swaps, and in a
# trial on R06's routed database its closing worst setup slack read -881 ps
# where a fresh session of the same database read +8.5 ps. The figures of the stage therefore come
# from this fresh session, with the three corners and the routed parasitics.
set corners {SS TT FF}
load_routed_checkpoint 5_hold.odb $corners
set ::clock_tree_built 1
read_constraints func
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_route.spef
}

proc corner_wns {corner min_max} {
  set worst ""
  foreach end [find_timing_paths -scenes $corner -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [sta::format_time $worst 3]
}

set report [open $report_dir/5_hold_corners.txt w]
puts $report "# Routed hold repair, fresh session (flow/hold_report.tcl): worst slack in ps, scan_en free"
foreach corner $corners {
  set line "$corner setup [corner_wns $corner max] hold [corner_wns $corner min]"
  puts $report $line
  puts "HOLD $line"
}
close $report

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
    incr swapped
  }
}
puts "HOLD $swapped RVT instances"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
stage_report 5_hold
