source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/flavours.tcl

# ROUTED HOLD REPAIR
# Hold is repaired once more on the routed database, with the extracted
# parasitics, because they move hold by up to 16 ps against the global-route
# estimate at any endpoint (a median of 0.6 ps, but 7.5 ps at the 99th
# percentile in R06). A new buffer would make the detailed router start again
# over the whole block, so the repair only swaps cells on the failing paths
# for a slower flavour of the same outline and pins: SLVT for LVT, LVT for
# RVT. No wire moves. All three sign-off corners are loaded, and the scan
# enable stays free, so that the scan links are repaired with the functional
# paths.
set corners {SS TT FF}
load_routed_checkpoint 5_trim.odb $corners
set ::clock_tree_built 1
read_constraints func
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_route.spef
}

# The target keeps 2 ps over the 6 ps that flat timing at the top may take
# (the hold margin of the specification); a swap may leave no path through
# the cell with less setup slack than the guard.
set hold_target 8.0
set setup_guard 5.0

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_before [sta::format_time [sta::worst_slack_cmd max] 3]

proc slower_twin {inst} {
  set master [$inst getMaster]
  if {![regexp {^(\w+)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} {
    return NULL
  }
  if {[string match ICG* $base]} {
    return NULL
  }
  set twin [dict get {SL L L R} $flavour]
  # The kit's slow RVT library gives XOR2, XNOR2 and HA other arcs than its
  # fast one (STA-1111), so those stay LVT.
  if {$twin eq "R" && [regexp {^(XOR2|XNOR2|HA)} $base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$twin]
}

# A cell that drives a clock net is left alone.
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_setup_through {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The cells of a hold path from the endpoint back to its start, as pairs of
# timing and database objects: the combinational cells first, the launching
# flip-flop last.
proc path_cells {end} {
  set cells {}
  set seen {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[lsearch -exact $seen $inst] >= 0} {
      continue
    }
    lappend seen $inst
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|fakeram)} $master]} {
      break
    }
    lappend cells [list $cell $inst]
    if {[regexp {^SDFH} $master]} {
      break
    }
  }
  return $cells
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

# SETUP AFTER THE TRIM
# The trim moves whole subtrees' clocks by some ps, so a path that the routed
# repair left above its 10 ps margin can come out under it. The LVT data cells
# of such a path are swapped for SLVT before the hold repair, which keeps its
# own setup guard.
set setup_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set faster {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 10.0] {
    foreach pair [path_cells $end] {
      lassign $pair cell inst
      set master [[$inst getMaster] getName]
      if {[regexp {^(\w+)_ASAP7_75t_L$} $master -> base] && ![regexp {^(SDFH|ICG)} $base] && ![on_clock $inst]} {
        lappend faster $inst $base
      }
    }
  }
  set changed 0
  foreach {inst base} $faster {
    if {[string match *_L [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      incr changed
    }
  }
  puts "SETUP round $round: $changed cells swapped to SLVT"
  incr setup_swaps $changed
  if {$changed == 0} {
    break
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set swaps {}
set reverted 0
for {set round 0} {$round < 6} {incr round} {
  # The paths are read before any swap: a swap updates the timing, and the
  # path objects of the search do not survive it.
  set work {}
  foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_target] {
    lappend work [list [get_full_name [$end pin]] [path_cells $end]]
  }
  if {[llength $work] == 0} {
    break
  }
  set changed 0
  foreach entry $work {
    lassign $entry end_name cells
    set end_pin [get_pins $end_name]
    foreach pair $cells {
      lassign $pair cell inst
      if {[get_property $end_pin slack_min] >= $hold_target} {
        break
      }
      set twin [slower_twin $inst]
      if {$twin eq "NULL" || [on_clock $inst]} {
        continue
      }
      if {[worst_setup_through $cell] < $setup_guard + 10.0} {
        continue
      }
      set master [$inst getMaster]
      set hold_before [get_property $end_pin slack_min]
      $inst swapMaster $twin
      if {[worst_setup_through $cell] < $setup_guard || [get_property $end_pin slack_min] <= $hold_before} {
        $inst swapMaster $master
        incr reverted
        continue
      }
      lappend swaps [list [$inst getName] [$master getName] [$twin getName]]
      incr changed
    }
  }
  puts "HOLD round $round: [llength $work] endpoints under $hold_target ps, $changed cells swapped"
  flush stdout
  if {$changed == 0} {
    break
  }
}

# SLEW
# A slower cell drives its net more weakly: a swap whose net now breaks the
# slew limit is undone.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_nets {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    lappend slow_nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
  }
}
set kept {}
foreach swap [lreverse $swaps] {
  lassign $swap name from to
  set inst [[ord::get_db_block] findInst $name]
  set undo 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $slow_nets [[$iterm getNet] getName]] >= 0} {
      set undo 1
    }
  }
  if {$undo} {
    $inst swapMaster [[ord::get_db] findMaster $from]
    incr reverted
  } else {
    lappend kept $swap
  }
}
set swaps [lreverse $kept]

# REPORT
set report [open $report_dir/5_hold_swaps.txt w]
puts $report "# Routed hold repair: cells swapped for a slower flavour (written by flow/eco_hold.tcl)"
puts $report "# setup WNS before [format %.1f $setup_before] ps; the figures after come from flow/hold_report.tcl"
foreach swap $swaps {
  puts $report [join $swap " "]
}
close $report
puts "HOLD [llength $swaps] cells swapped, $reverted trials undone"
report_check_types -max_slew -max_capacitance -violators
save_checkpoint 5_hold.odb
