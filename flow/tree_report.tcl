source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/flavours.tcl

proc fail {message} {
  puts "TREE ERROR $message"
  exit 1
}

# INPUTS
# One corner a session: with several loaded, one corner's delays can leak
# into another's. The mid arrival is the mean of the late and early ones,
# the figure in which the insertion delays of release 1.1 were given.
foreach name {TREE_DB TREE_CORNER TREE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set db_file $::env(TREE_DB)
set corner $::env(TREE_CORNER)
set out_file $::env(TREE_OUT)
file delete -force $out_file
if {![file readable $db_file]} {
  fail "database $db_file cannot be read"
}
if {[lsearch -exact {SS TT FF} $corner] < 0} {
  fail "corner $corner is not SS, TT or FF"
}
set lib_count [llength [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib*]]
if {$lib_count == 0} {
  fail "no LVT Liberty for corner $corner under $platform"
}

read_routed_views $corner
read_db $db_file
add_rvt_lef
set_parasitic_layers
set ::clock_tree_built 1
read_constraints func

if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  set spef $::env(TREE_SPEF)
  if {![file readable $spef]} {
    fail "parasitics $spef cannot be read"
  }
  read_spef $spef
  set parasitics "spef $spef"
} elseif {[info exists ::env(TREE_ESTIMATE)] && $::env(TREE_ESTIMATE) eq "placement"} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif {[info exists ::env(TREE_ESTIMATE)] && $::env(TREE_ESTIMATE) eq "global_route"} {
  source [file dirname [info script]]/routing_layers.tcl
  global_route
  estimate_parasitics -global_routing
  set parasitics "estimated from a global route"
} else {
  fail "neither TREE_SPEF nor TREE_ESTIMATE (placement or global_route) is given"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SINKS
# A register is a flip-flop whose clock pin is reached by a clock; a clock
# gate (ICG) is a node of the tree, not a sink. The SRAMs' sink is their clk pin.
proc percentile {sorted fraction} {
  set n [llength $sorted]
  set index [expr {int(floor($fraction * ($n - 1) + 0.5))}]
  return [lindex $sorted $index]
}

proc stats {values} {
  if {[llength $values] == 0} {
    return ""
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  set n [llength $sorted]
  return [format "%d %.1f %.1f %.1f %.1f %.1f" $n [lindex $sorted 0] [percentile $sorted 0.01] \
    [expr {$sum / $n}] [percentile $sorted 0.99] [lindex $sorted end]]
}

proc arrival {pin edge} {
  set value [get_property $pin arrival_${edge}_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

set clocks {clk ring_clk}
foreach clock $clocks {
  set late($clock) {}
  set early($clock) {}
  set sram_late($clock) {}
  set sram_early($clock) {}
  set mid($clock) {}
  set sram_mid($clock) {}
}
# Names of one letter are kept out of the top level: with a global route in
# the session, a variable named e was lost in the loop below.
set unarrived 0
set pins {}
foreach pin [get_pins -hierarchical */CLK] {
  lappend pins $pin
}
foreach pin [get_pins -hierarchical */clk] {
  lappend pins $pin
}
foreach pin $pins {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match DFF* $master] || [string match SDF* $master]} {
    set kind register
  } elseif {$master eq "fakeram_256x128"} {
    set kind sram
  } else {
    continue
  }
  set name [get_full_name $cell]
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] != 1} {
    incr unarrived
    continue
  }
  set clock [get_name [lindex $pin_clocks 0]]
  set late_arrival [arrival $pin max]
  set early_arrival [arrival $pin min]
  if {$late_arrival eq "" || $early_arrival eq ""} {
    incr unarrived
    continue
  }
  if {$kind eq "register"} {
    lappend late($clock) $late_arrival
    lappend early($clock) $early_arrival
    lappend mid($clock) [expr {($late_arrival + $early_arrival) / 2.0}]
    if {![regexp {^([^./]+)[./]} $name -> unit]} {
      set unit top
    }
    lappend unit_mid($clock,$unit) [expr {($late_arrival + $early_arrival) / 2.0}]
  } else {
    lappend sram_late($clock) $late_arrival
    lappend sram_early($clock) $early_arrival
    lappend sram_mid($clock) [expr {($late_arrival + $early_arrival) / 2.0}]
  }
}

# TREE CELLS
# Clock buffers and inverters drive a clock net; clock gates are counted
# apart. Hold buffers are the flow's repair_timing -hold cells (named hold*).
set clock_buffers 0
set clock_gates 0
set hold_buffers 0
set clock_hpwl 0.0
set routed_nets 0
set clock_nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
  if {[$db_net getWire] ne "NULL"} {
    incr routed_nets
  }
  set box [$db_net getTermBBox]
  set clock_hpwl [expr {$clock_hpwl + double([$box dx] + [$box dy]) / $dbu}]
  foreach iterm [$db_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      incr clock_gates
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      incr clock_buffers
    }
  }
}
if {[llength $clock_nets] == 0} {
  fail "no clock nets"
}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

# Routed length from the router's report, when every clock net is routed.
set clock_wire ""
if {$routed_nets == [llength $clock_nets]} {
  set length_file $out_file.wires.csv
  report_wire_length -net $clock_nets -detailed_route -file $length_file
  set channel [open $length_file]
  gets $channel header
  set clock_wire 0.0
  set rows 0
  while {[gets $channel line] >= 0} {
    if {![regexp {^drt: \S+ ([0-9.]+) [0-9]+\s*$} $line -> length]} {
      fail "unparsed wire length line: $line"
    }
    set clock_wire [expr {$clock_wire + $length}]
    incr rows
  }
  close $channel
  file delete $length_file
  if {$rows != [llength $clock_nets]} {
    fail "wire lengths for $rows of [llength $clock_nets] clock nets"
  }
}

# FIGURES
set lines {}
lappend lines "corner $corner"
lappend lines "database [file normalize $db_file]"
lappend lines "parasitics $parasitics"
lappend lines "# stats: count min p1 mean p99 max (ps)"
foreach clock $clocks {
  foreach {key values} [list registers_mid $mid($clock) registers_late $late($clock) registers_early $early($clock) \
      srams_mid $sram_mid($clock) srams_late $sram_late($clock) srams_early $sram_early($clock)] {
    if {[string match srams* $key] && $clock ne "clk"} {
      continue
    }
    set figures [stats $values]
    if {$figures eq ""} {
      fail "no $key arrivals for $clock"
    }
    lappend lines "$clock $key $figures"
  }
  # Spread over every register and SRAM clock pin of the clock.
  foreach kind {mid late early} {
    if {$kind eq "mid"} {
      set all [lsort -real [concat $mid($clock) $sram_mid($clock)]]
    } elseif {$kind eq "late"} {
      set all [lsort -real [concat $late($clock) $sram_late($clock)]]
    } else {
      set all [lsort -real [concat $early($clock) $sram_early($clock)]]
    }
    lappend lines [format "%s spread_%s %.1f" $clock $kind [expr {[lindex $all end] - [lindex $all 0]}]]
  }
  foreach key [lsort [array names unit_mid "$clock,*"]] {
    set unit [lindex [split $key ,] 1]
    set figures [stats $unit_mid($key)]
    lappend lines "$clock unit $unit [lindex $figures 0] [lindex $figures 3]"
  }
}
lappend lines "unclocked_sinks $unarrived"
lappend lines "clock_nets [llength $clock_nets] routed $routed_nets"
lappend lines "clock_buffers $clock_buffers"
lappend lines "clock_gates $clock_gates"
lappend lines "hold_buffers $hold_buffers"
if {$clock_wire ne ""} {
  lappend lines [format "clock_wire_um %.1f routed" $clock_wire]
} else {
  lappend lines [format "clock_wire_um %.1f hpwl" $clock_hpwl]
}

set channel [open $out_file w]
foreach line $lines {
  puts $channel $line
  puts "TREE $line"
}
close $channel
