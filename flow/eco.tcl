source [file dirname [info script]]/common.tcl

load_checkpoint 5_route.odb
set ::clock_tree_built 1
read_constraints func

# ROUTED TIMING
# The parasitics come from flow/extract.tcl, run before this script. Each
# corner reads them by itself; read once, the fast corner would keep
# estimates.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# THRESHOLD SWAPS
# Only LVT cells are swapped for their SLVT twins, which have the same outline
# and pins, so no wire moves and the routed database stays clean. A resize or
# a new buffer would make the router start again over the whole block.
# Flip-flops are left alone, because most hold paths are scan links that
# start at one.
proc slvt_twin {inst} {
  set master [$inst getMaster]
  if {![regexp {^(\w+)_ASAP7_75t_L$} [$master getName] -> base]} {
    return ""
  }
  if {[string match SDFH* $base] || [string match ICG* $base]} {
    return ""
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

set block [ord::get_db_block]
set swapped {}
proc swap_to_slvt {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  set twin [slvt_twin $inst]
  if {$twin eq "NULL" || $twin eq ""} {
    return 0
  }
  lappend ::swapped [list $inst [[$inst getMaster] getName]]
  $inst swapMaster $twin
  return 1
}

# Slew: the drivers of the nets that break the limit.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    swap_to_slvt [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
}

# Setup: the cells on each failing data path, from its endpoint back to the
# register or port that starts it, worst paths first, until they pass.
proc data_path_insts {end} {
  set insts {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
      break
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^(SDFH|ICG|fakeram)} [[$inst getMaster] getName]]} {
      break
    }
    lappend insts $inst
  }
  return [lsort -unique $insts]
}

# Paths are swapped up to a margin of 10 ps, above release 1.1's +8.5 ps at
# SS, since the routed clock trim and hold repair after this stage move
# clock and data by a few ps.
set setup_target 10.0
for {set round 0} {$round < 8} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_target]
  if {[llength $ends] == 0} {
    break
  }
  set changed 0
  foreach end $ends {
    foreach inst [data_path_insts $end] {
      incr changed [swap_to_slvt $inst]
    }
  }
  puts "ECO round $round: [llength $ends] failing endpoints, $changed cells swapped"
  if {$changed == 0} {
    break
  }
}

# Hold: a swap that made a hold path fail is undone.
set undone 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  foreach inst [data_path_insts $end] {
    foreach entry $swapped {
      lassign $entry swapped_inst master
      if {$swapped_inst eq $inst} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr undone
      }
    }
  }
}
puts "ECO [llength $swapped] cells swapped to SLVT, $undone undone for hold"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
stage_report 5_eco
save_checkpoint 5_eco.odb
