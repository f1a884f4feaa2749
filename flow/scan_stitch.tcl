source [file dirname [info script]]/common.tcl

load_checkpoint 3_1_place_gp.odb
read_constraints func

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set ring_chain 8

# CLOCK DOMAINS
# Scan flops are found by walking each clock from its port through buffers,
# inverters and clock gates.
proc clock_sinks {port} {
  set sinks {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lappend sinks $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

set core_flops [clock_sinks clk]
set ring_flops [clock_sinks ring_clk]
set flop_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_total
  }
}
puts "SCAN [llength $core_flops] core flops, [llength $ring_flops] ring flops, $flop_total in all"
if {[llength $core_flops] + [llength $ring_flops] != $flop_total} {
  error "SCAN some scan flops are clocked by neither clk nor ring_clk"
}
foreach inst $core_flops {
  set domain([$inst getName]) core
}
foreach inst $ring_flops {
  set domain([$inst getName]) ring
}

# SYNCHRONIZERS
# A chain must never take its scan data from a synchronizer's first stage
# other than in its second stage, or the first stage would feed a second flop
# and stop being a synchronizer. First stages are the flops that take data
# from the other clock or from a reset pin, and whose output reaches exactly
# one flop; that flop always follows them in the chain.
proc fanout_flops {pin} {
  set flops {}
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    if {[get_property $end is_port]} {
      lappend flops PORT
      continue
    }
    set inst [[sta::sta_to_db_pin $end] getInst]
    if {[get_property $end name] eq "D"} {
      lappend flops [$inst getName]
    }
  }
  return [lsort -unique $flops]
}

set first_stages {}
foreach port {rst_n ring_rst_n} {
  lappend first_stages {*}[fanout_flops [get_ports $port]]
}
foreach inst $ring_flops {
  foreach name [fanout_flops [get_pins [$inst getName]/QN]] {
    if {$name ne "PORT" && $domain($name) eq "core"} {
      lappend first_stages $name
    }
  }
}
foreach inst $ring_flops {
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
    if {![get_property $start is_port]} {
      set source [[[sta::sta_to_db_pin $start] getInst] getName]
      if {[info exists domain($source)] && $domain($source) eq "core"} {
        lappend first_stages [$inst getName]
      }
    }
  }
}
array set follower {}
foreach name [lsort -unique $first_stages] {
  set next [fanout_flops [get_pins $name/QN]]
  if {[llength $next] == 1 && [lindex $next 0] ni [list PORT $name]} {
    set follower($name) [lindex $next 0]
  }
}
puts "SCAN [array size follower] synchronizer first stages keep their second stage behind them"

# CHAIN UNITS
# A unit is one flop, or a first stage with its second stage, at the place of
# its first flop.
set followers {}
foreach {first second} [array get follower] {
  lappend followers $second
}
proc units_of {instances} {
  set units {}
  foreach inst $instances {
    set name [$inst getName]
    if {$name in $::followers} {
      continue
    }
    set members [list $name]
    while {[info exists ::follower([lindex $members end])]} {
      lappend members $::follower([lindex $members end])
    }
    set location [$inst getLocation]
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    lappend units [list [expr {[lindex $location 0] / double($::dbu)}] [expr {[lindex $location 1] / double($::dbu)}] $members $clock_net]
  }
  return $units
}

# ORDER
# A chain takes one strip of the die. It runs up the left half of the strip
# and down the right half, in bands of 10 um that alternate in direction, so
# both ends lie at the bottom edge near the scan pins.
set band_height 10.0
proc serpentine {units upward} {
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {int([lindex $unit 1] / $::band_height)}] $unit
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set rightward 1
  foreach key $keys {
    # Within a band the flops of one clock net follow each other, so that a
    # chain link seldom joins two branches of the tree and needs no hold buffer.
    set row [lsort -index 3 [lsort -real -index 0 [dict get $bands $key]]]
    if {!$rightward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set rightward [expr {!$rightward}]
  }
  return $order
}

proc chain_order {units} {
  set units [lsort -real -index 0 $units]
  set half [expr {[llength $units] / 2}]
  return [concat [serpentine [lrange $units 0 [expr {$half - 1}]] 1] [serpentine [lrange $units $half end] 0]]
}

proc unit_flops {units} {
  set flops {}
  foreach unit $units {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

set core_units [lsort -real -index 0 [units_of $core_flops]]
set core_count [llength [unit_flops $core_units]]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set target [expr {round(double($core_count) * ($chain + 1) / $core_chains)}]
  set taken {}
  set count [llength [unit_flops [lrange $core_units 0 [expr {$start - 1}]]]]
  set index $start
  while {$index < [llength $core_units] && ($count < $target || $chain == $core_chains - 1)} {
    set unit [lindex $core_units $index]
    lappend taken $unit
    incr count [llength [lindex $unit 2]]
    incr index
  }
  set start $index
  lappend chains $chain [unit_flops [chain_order $taken]]
}
lappend chains $ring_chain [unit_flops [chain_order [units_of $ring_flops]]]

# STITCH
# Each chain enters through a buffer at scan_in and leaves through one at
# scan_out, so both ports have a buffer of their own. The tie that held
# scan_out low in the RTL is removed with anything that only served it.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc remove_if_unused {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set used 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_if_unused $input
      }
    }
  }
}

proc place_near {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set record [open $out_dir/scan_chains.txt w]
puts $record "# chain scan_in scan_out length, then the flops from scan_in to scan_out"
puts $record "# every SDFH stage inverts (QN only); the port buffers do not"
foreach {chain flops} $chains {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
  [$in_buffer findITerm Y] connect $previous
  set pin_box [[lindex [$in_term getBPins] 0] getBBox]
  place_near $in_buffer [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]

  foreach name $flops {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$name"]
      $output connect $previous
    }
  }

  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL"} {
    remove_if_unused $old_net
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$out_buffer findITerm Y] connect $out_net
  $out_term connect $out_net
  set pin_box [[lindex [$out_term getBPins] 0] getBBox]
  place_near $out_buffer [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]

  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
  foreach name $flops {
    puts $record "  $name"
  }
  puts "SCAN chain $chain: [llength $flops] flops"
}
close $record

# LEGALIZATION
# Global placement lets a few cells drift over the notch edge, and the chain
# buffers need rows too, so the stitched placement is legalized here.
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file dirname [info script]]/gate_checks.tcl
stage_report 3_2_scan_stitch
save_checkpoint 3_2_scan_stitch.odb
