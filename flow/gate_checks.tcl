# Checks that stop the flow after global placement. Each failure is an error,
# so the stage and make fail.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

# UNCONSTRAINED ENDPOINTS
set unconstrained 0
foreach pin [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SI] [get_pins -hierarchical */ENA]] {
  if {[get_property $pin slack_max] eq "INF"} {
    incr unconstrained
    if {$unconstrained <= 5} {
      puts "GATE unconstrained endpoint [get_full_name $pin]"
    }
  }
}
foreach port [all_outputs] {
  if {[get_property $port slack_max] eq "INF"} {
    incr unconstrained
    puts "GATE unconstrained output [get_full_name $port]"
  }
}
if {$unconstrained > 0} {
  lappend problems "$unconstrained unconstrained endpoints"
}

# CONSTRAINTS THAT MATCH NOTHING
# The functional constraints are read once more through object queries that
# record every empty match.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command gate_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [gate_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_constraints func
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename gate_$command $command
}
foreach query $unmatched {
  puts "GATE constraint matches nothing: $query"
}
if {[llength $unmatched] > 0} {
  lappend problems "[llength $unmatched] constraint queries match nothing"
}

# MACROS
# Inside the die, fixed, on the manufacturing grid and apart from each other.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "macro $name outside the die"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend problems "macro $name is not fixed"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "macro $name off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend problems "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLIES
# Every supply pin of every instance is on a supply net.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || ![$net isSpecial]} {
      incr unconnected
      if {$unconnected <= 5} {
        puts "GATE unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  lappend problems "$unconnected unconnected supply pins"
}

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "GATE FAIL $problem"
  }
  error "GATE the placed design fails [llength $problems] checks"
}
puts "GATE PASS no unconstrained endpoint, no empty constraint query, legal macros, every supply pin connected"
