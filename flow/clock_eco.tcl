source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/flavours.tcl
source [file dirname [info script]]/clock_balance.tcl

load_routed_checkpoint 5_hold.odb {SS}
set ::clock_tree_built 1
read_constraints func

# FAR LEAF DRIVERS
# A leaf buffer that the tree builder left far from its registers sets their
# clock slew by its wire, and sign-off's extraction reads more of it than the
# flow's (R12: 64.4 ps at TT against 60, 62 um away; the next were 53 um
# away and passed). A buffer more than 55 um from the centre of its
# registers is moved there, with the builder's dummy loads on its net, and
# only its nets are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_distance [expr {55.0 * $dbu}]
set moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[clock_sink_pin $iterm] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend sinks $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x0 y0
  set x_sum 0
  set y_sum 0
  foreach inst $sinks {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {$x_sum / [llength $sinks]}]
  set y [expr {$y_sum / [llength $sinks]}]
  if {abs($x - $x0) + abs($y - $y0) > $max_distance} {
    lappend moves $driver $dummies $x $y
  }
}

source [file dirname [info script]]/routing_layers.tcl
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set touched {}
foreach {driver dummies x y} $moves {
  lassign [$driver getLocation] x0 y0
  puts [format "CLOCK ECO %s moved %.1f um" [$driver getName] [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]]
  foreach inst [concat [list $driver] $dummies] {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "CLOCK ECO [expr {[llength $moves] / 4}] leaf buffers moved, [llength [lsort -unique $touched]] nets routed again"

# DETAILED ROUTE
set_thread_count 12
detailed_route -output_drc $report_dir/5_clock_eco_drc.rpt -droute_end_iter 64 -verbose 1
save_checkpoint 5_clock_eco.odb
