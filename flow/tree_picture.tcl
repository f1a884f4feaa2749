proc fail {message} {
  puts "PICTURE error: $message"
  exit 1
}

foreach name {PICTURE_DB PICTURE_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set db_file $::env(PICTURE_DB)
file delete -force $::env(PICTURE_DUMP)
if {![file readable $db_file]} {
  fail "database $db_file cannot be read"
}
if {[catch {read_db $db_file} message]} {
  fail "database $db_file cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "database $db_file holds no block"
}
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  fail "database $db_file has no net clk"
}

# Sinks and tree cells driven by one net. Anything else on a clock net (a
# logic input, a register without scan) is counted apart, so that it shows.
proc tree_loads {net} {
  set sinks 0
  set others 0
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "CLK") || ($master eq "fakeram_256x128" && $pin eq "clk")} {
      incr sinks
    } elseif {([regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
      lappend children $inst
    } else {
      incr others
    }
  }
  return [list $sinks $others $children]
}

set out [open $::env(PICTURE_DUMP) w]

# OUTLINE
set die [$block getDieArea]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# MACROS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# CLOCK TREE
# Breadth first from the clk net, so that every driver is written before its
# children. A cell line is: name, master, centre, level, driver, sinks and
# other loads.
lassign [tree_loads $clock_net] sinks others children
puts $out "port clk $sinks $others"
set queue {}
foreach child $children {
  lappend queue [list $child 0 -]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue node]
  lassign $node inst level driver
  set name [$inst getName]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set sinks 0
  set others 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [tree_loads [$iterm getNet]] net_sinks net_others children
    incr sinks $net_sinks
    incr others $net_others
    foreach child $children {
      lappend queue [list $child [expr {$level + 1}] $name]
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $out "cell $name [[$inst getMaster] getName] $x $y $level $driver $sinks $others"
}

puts $out "end"
close $out
