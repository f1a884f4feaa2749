source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/flavours.tcl
source [file dirname [info script]]/clock_balance.tcl

# ROUTED CLOCK TRIM
# The tree is balanced on placement estimates, and routing moves each leaf
# by its own amount. Here the leaf groups that left the window on the
# extracted parasitics get another flavour of their driver, of the same
# outline and pins, so no wire moves: faster (RVT to LVT, LVT to SLVT) when
# late, slower (SLVT to LVT, LVT to RVT) when early.
set corners {SS FF}
load_routed_checkpoint 5_eco.odb $corners
set ::clock_tree_built 1
read_constraints func
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_route.spef
}

set trim_window 6.0
set trim_offset 0.0
set trim_rounds 3
set setup_guard 15.0

proc flavour_twin {inst direction} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF\w+)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    return NULL
  }
  if {$direction eq "faster"} {
    set twins {R L L SL}
  } else {
    set twins {SL L L R}
  }
  if {![dict exists $twins $flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $twins $flavour]]
}

# A faster clock takes setup from the paths into the group, a slower one
# from the paths out of it, so a swap needs the guard on that side.
proc group_setup {inst direction} {
  set worst 1e9
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if {![clock_sink_pin $iterm]} {
        continue
      }
      set sink [$iterm getInst]
      foreach pin [get_pins -of_objects [get_cells [$sink getName]]] {
        set input [expr {[get_property $pin direction] eq "input"}]
        if {($direction eq "faster") != $input} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

proc clock_groups {} {
  set groups {}
  foreach name [array names ::balance_group_mean] {
    lappend groups $name $::balance_group_mean($name)
  }
  return $groups
}

proc time_tree {} {
  foreach name {balance_children balance_sinks balance_low balance_high balance_group_mean} {
    array unset ::$name
  }
  set ::balance_children(root) {}
  set ::balance_sinks(root) {}
  clock_tree_walk [[ord::get_db_block] findNet clk] root
  clock_tree_ranges root
}

# Scale of the fast arrivals, as in the balancing pass.
set ::balance_scale ""
set ::balance_weight 0.5
set late_sum 0.0
set early_sum 0.0
set count 0
foreach iterm [get_clock_sinks [[ord::get_db_block] findNet clk]] {
  lassign [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]] late early
  set late_sum [expr {$late_sum + $late}]
  set early_sum [expr {$early_sum + $early}]
  incr count
}
set ::balance_scale [expr {$late_sum / $early_sum}]
set target [expr {$late_sum / $count - $trim_offset}]
puts [format "TRIM %d sinks, target %.1f ps, mean fast early arrival %.1f ps" $count $target [expr {$early_sum / $count}]]

# Setup through each group outside half the window is read once, before
# any swap: after many swaps in one session the incremental timing has
# misreported setup (eco_hold.tcl).
time_tree
foreach {name mean} [clock_groups] {
  if {$name eq "root" || abs($mean - $target) <= $trim_window / 2} {
    continue
  }
  set inst [[ord::get_db_block] findInst $name]
  set direction [expr {$mean > $target ? "faster" : "slower"}]
  set guard_setup($name,$direction) [group_setup $inst $direction]
}

set swaps 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  time_tree
  set changes 0
  foreach {name mean} [clock_groups] {
    if {$name eq "root"} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$mean > $target + $trim_window} {
      set twin [flavour_twin $inst faster]
    } elseif {$mean < $target - $trim_window} {
      set twin [flavour_twin $inst slower]
    } else {
      continue
    }
    set direction [expr {$mean > $target ? "faster" : "slower"}]
    if {$twin ne "NULL" && [info exists guard_setup($name,$direction)] && $guard_setup($name,$direction) >= $::setup_guard} {
      $inst swapMaster $twin
      incr changes
    }
  }
  incr swaps $changes
  puts [format "TRIM round %d: group means %.1f to %.1f ps, %d swaps" $round $::balance_low(root) $::balance_high(root) $changes]
  if {$changes == 0} {
    break
  }
}
time_tree
puts [format "TRIM result: group means %.1f to %.1f ps, %d swaps" $::balance_low(root) $::balance_high(root) $swaps]
save_checkpoint 5_trim.odb
