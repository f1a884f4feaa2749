# Utilization of the L: standard cells (taps, fill and decap aside) and
# macros over the die less the notch. The notch is the hard placement blockage
# in the upper right corner of the die.
proc l_utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_area [expr {double([$die dx]) * [$die dy]}]
  set notch_area 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch_area [expr {$notch_area + double([$box getDX]) * [$box getDY]}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [list [expr {100.0 * $used / ($die_area - $notch_area)}] [expr {$notch_area > 0}]]
}

# The floorplan checker sources this file for the procedure alone.
if {![info exists ::library_only]} {
  set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/rosefish_cre/2_floorplan.odb"}]
  set low [expr {[info exists ::env(UTIL_MIN)] ? $::env(UTIL_MIN) : 52.0}]
  set high [expr {[info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : 54.0}]
  if {[catch {read_db $database} message]} {
    puts "FAIL l_utilization: cannot read $database: $message"
    puts "0 passed, 1 failed"
    exit 1
  }
  lassign [l_utilization [ord::get_db_block]] percent has_notch
  if {!$has_notch} {
    puts "FAIL l_utilization: $database has no notch blockage"
    puts "0 passed, 1 failed"
    exit 1
  }
  if {$percent < $low || $percent > $high} {
    puts [format "FAIL l_utilization: %.2f%% of the L in %s, outside %.1f to %.1f%%" $percent $database $low $high]
    puts "0 passed, 1 failed"
    exit 1
  }
  puts [format "PASS l_utilization: %.2f%% of the L in %s" $percent $database]
  puts "1 passed, 0 failed"
  exit 0
}
