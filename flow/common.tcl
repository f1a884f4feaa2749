set top rosefish_cre
set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set constraints_dir $::env(CONSTRAINTS_DIR)
file mkdir $report_dir

set_thread_count 8

# Liberty for the SS (slow) and FF (fast) corners, LVT and SLVT. The standard
# cells come first so that the session works in ps and fF.
proc read_views {} {
  set lib_dir $::platform/lib/NLDM
  set lef_dir $::platform/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $lef_dir/fakeram_256x128.lef

  source $::platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
      foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    # The SRAM has one typical view, which serves both corners.
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  }
}

proc set_parasitic_layers {} {
  source $::platform/setRC.tcl
  # The platform's clock wire estimate is a thin layer; the tree is routed
  # on M5 and above, so it is estimated as M5.
  set_wire_rc -clock -layer M5
}

# The flow keeps scan_en free so that scan paths are repaired with the
# functional ones; sign-off holds it by case analysis in each mode.
proc read_constraints {mode} {
  set ::scan_free [expr {$mode eq "func"}]
  read_sdc $::constraints_dir/$mode.sdc
}

proc load_checkpoint {name} {
  read_views
  read_db $::out_dir/$name
  set_parasitic_layers
}

proc stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set summary [open $::report_dir/$stage.summary w]
  puts $summary [format "%-14s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  cells %d  cell area %.0f um2" $stage \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] $cells $area]
  close $summary

  set file $::report_dir/$stage.rpt
  set channel [open $file w]
  puts $channel "stage $stage"
  close $channel
  tee -append -file $file {report_worst_slack -max -digits 1}
  tee -append -file $file {report_worst_slack -min -digits 1}
  tee -append -file $file {report_tns -digits 1}
  tee -append -file $file {report_design_area}
  tee -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -append -file $file {report_checks -path_delay max -group_path_count 5 -format end -digits 1}
  tee -append -file $file {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
  tee -append -file $file {report_checks -path_delay min -digits 1}
}

proc save_checkpoint {name} {
  write_db $::out_dir/$name
}
