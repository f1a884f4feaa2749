source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/flavours.tcl
source [file dirname [info script]]/clock_balance.tcl

# ROUTED CLOCK TRIM
# The tree is balanced on placement estimates, and routing moves whole gated
# subtrees by their own amounts. Here the tree is timed on the extracted
# parasitics and each subtree that lies off the window as a whole gets
# another flavour of its root cell (buffer or clock gate), of the same
# outline and pins, so no wire moves: faster (RVT to LVT, LVT to SLVT) when
# late, slower (SLVT to LVT, LVT to RVT) when early. The walk starts at the
# root and corrects the highest such node, and the rounds go on down the
# tree where a subtree is still off. A subtree counts as late when it is
# late at one corner and not early at the other (slow late arrivals, and fast
# early arrivals scaled to the slow mean), and early the other way round.
set corners {SS FF}
load_routed_checkpoint 5_eco.odb $corners
set ::clock_tree_built 1
read_constraints func
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_route.spef
}

set trim_window 6.0
# The flag store's read registers capture from read_address. On R11's
# placement its registers sit in a late leaf group (363 ps at SS against
# 319 ps at the read registers), and the routed repair left that path at
# -6.9 ps with every data cell already SLVT. The trim therefore aims the read
# registers 25 ps late instead of the balancing pass's 10; their outgoing
# paths have over 600 ps of setup, and the hold stage follows.
set ::balance_offset(u_flags.read_clk) 25.0
# The target lies under the mean arrival, so that the trim lowers the mean
# insertion delay as well: release 1.1's routed mean at FF was 213.7 ps, and
# the first tree of release 1.2 routed at 216.2 ps before the trim. 10 ps
# in the metric is about 6 ps at FF.
set trim_offset 10.0
set trim_rounds 6
set setup_guard 15.0

# A faster clock takes setup from the paths into the group, a slower one
# from the paths out of it, so a swap needs the guard on that side. The
# clock pin's slack is that of the paths out, so it counts for slower only.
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
      set clock_pin [[$iterm getMTerm] getName]
      foreach pin [get_pins -of_objects [get_cells [$sink getName]]] {
        set input [expr {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne $clock_pin}]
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

# Group means below every node, at each corner alone and by the metric.
proc time_tree {} {
  foreach {name weight} {slow 1.0 fast 0.0 metric 0.5} {
    foreach array {balance_children balance_sinks balance_low balance_high balance_group_mean} {
      array unset ::$array
    }
    set ::balance_children(root) {}
    set ::balance_sinks(root) {}
    set ::balance_weight $weight
    clock_tree_walk [[ord::get_db_block] findNet clk] root
    clock_tree_ranges root
    if {$name ne "metric"} {
      array unset ::trim_low_$name
      array unset ::trim_high_$name
      array set ::trim_low_$name [array get ::balance_low]
      array set ::trim_high_$name [array get ::balance_high]
    }
  }
}

# Late, early or "" for the subtree below a node.
proc off_window {node target window} {
  if {$::balance_low($node) eq ""} {
    return ""
  }
  set high_early [tcl::mathfunc::min $::trim_high_slow($node) $::trim_high_fast($node)]
  set high_late [tcl::mathfunc::max $::trim_high_slow($node) $::trim_high_fast($node)]
  set low_early [tcl::mathfunc::min $::trim_low_slow($node) $::trim_low_fast($node)]
  set low_late [tcl::mathfunc::max $::trim_low_slow($node) $::trim_low_fast($node)]
  if {$low_late > $target + $window && $low_early >= $target - $window} {
    return faster
  }
  if {$high_early < $target - $window && $high_late <= $target + $window} {
    return slower
  }
  return ""
}

# The leaf groups below a node.
proc subtree_groups {node} {
  set groups {}
  if {[info exists ::balance_group_mean($node)]} {
    lappend groups $node
  }
  foreach child $::balance_children($node) {
    lappend groups {*}[subtree_groups $child]
  }
  return $groups
}

# The highest off-window node on each branch gets its twin if the setup
# guard of every group below it allows; returns the number of swaps.
proc trim_node {node target window} {
  set direction [off_window $node $target $window]
  if {$direction ne ""} {
    set inst [[ord::get_db_block] findInst $node]
    set twin [flavour_twin $inst $direction]
    if {$twin ne "NULL"} {
      set guard 1e9
      foreach group [subtree_groups $node] {
        if {[info exists ::guard_setup($group,$direction)]} {
          set guard [tcl::mathfunc::min $guard $::guard_setup($group,$direction)]
        } else {
          set guard -1e9
        }
      }
      if {$guard >= $::setup_guard} {
        $inst swapMaster $twin
        return 1
      }
    }
  }
  set changes 0
  foreach child $::balance_children($node) {
    incr changes [trim_node $child $target $window]
  }
  return $changes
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

# Setup through each group is read once, before any swap, in the direction
# that the group's side of the target calls for: after many swaps in one
# session the incremental timing has misreported setup (eco_hold.tcl).
time_tree
foreach name [array names ::balance_group_mean] {
  set inst [[ord::get_db_block] findInst $name]
  set direction [expr {$::balance_group_mean($name) > $target ? "faster" : "slower"}]
  set guard_setup($name,$direction) [group_setup $inst $direction]
}

set swaps 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  time_tree
  set changes 0
  foreach child $::balance_children(root) {
    incr changes [trim_node $child $target $trim_window]
  }
  incr swaps $changes
  puts [format "TRIM round %d: group means %.1f to %.1f ps (slow late %.1f to %.1f, fast early scaled %.1f to %.1f), %d swaps" \
    $round $::balance_low(root) $::balance_high(root) $::trim_low_slow(root) $::trim_high_slow(root) \
    $::trim_low_fast(root) $::trim_high_fast(root) $changes]
  if {$changes == 0} {
    break
  }
}
time_tree
puts [format "TRIM result: group means %.1f to %.1f ps (slow late %.1f to %.1f, fast early scaled %.1f to %.1f), %d swaps" \
  $::balance_low(root) $::balance_high(root) $::trim_low_slow(root) $::trim_high_slow(root) \
  $::trim_low_fast(root) $::trim_high_fast(root) $swaps]
save_checkpoint 5_trim.odb
