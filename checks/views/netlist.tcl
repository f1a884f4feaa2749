set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set top rosefish_cre
set failed 0
proc item {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { set ::failed 1 }
}

# FLAT TIMING AT SS
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $views/$top.v
link_design $top
read_spef $views/$top.spef
read_sdc $views/${top}_$::env(MODE).sdc

# The functional session compares the worst setup slack with the views
# stage's report. The shift session only reads its constraints.
if {$::env(MODE) eq "shift"} {
  item shift_sdc 1 "read on the final netlist, worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  puts "DONE netlist_shift"
  exit 0
}
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set expected ""
foreach line [split [read [open $::env(BOUNDARY)]] "\n"] {
  if {[regexp {^whole_block\s+setup\s+(-?[\d.]+)} $line -> value]} {
    set expected $value
  }
}
if {$expected eq ""} {
  item func_setup 0 "no whole_block setup line in $::env(BOUNDARY)"
} else {
  item func_setup [expr {abs($slack - $expected) <= 0.5}] \
    "worst setup slack [format %.1f $slack] ps from the views, [format %.1f $expected] ps in the views stage's report"
}
puts "DONE netlist_func"
