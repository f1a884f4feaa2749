set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set top rosefish_cre
set failed 0
proc item {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { set ::failed 1 }
}

# FLAT TIMING AT ONE CORNER
# The three threshold flavours of the kit that the layout may use; the kit
# has two identical copies of the fast RVT SIMPLE library, and one is read.
foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if {![string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $views/$top.v
link_design $top
read_spef $views/$top.spef
set sdc $views/${top}_${mode}_$corner.sdc
set header [gets [open $sdc]]
item ${mode}_${corner}_sdc_corner [string match "* $mode mode at $corner,*" $header] "first line of [file tail $sdc]: $header"
read_sdc $sdc

proc worst {min_max} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
}

# SHIFT MODE
# Every scan stage, the scan input of each scan flop, must have a setup and a
# hold check: a stage without one is left untimed for the NIC top.
if {$mode eq "shift"} {
  set stages 0
  set untimed {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    incr stages
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup] || abs($hold) > 1e6 || abs($setup) > 1e6} {
      lappend untimed [get_full_name $pin]
    }
  }
  item shift_${corner}_stages [expr {$stages > 0 && [llength $untimed] == 0}] \
    "[expr {$stages - [llength $untimed]}] of $stages scan stages timed, [llength $untimed] untimed[expr {[llength $untimed] ? ", first [lindex $untimed 0]" : ""}]"

  # Every clock gate on clk must time SE against CLK, setup and hold. Only
  # the gates on ring_clk may have that check disabled.
  set core_gates 0
  set ring_gates 0
  set untimed {}
  set unclocked {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clocks {}
    foreach clock [get_property $clock_pin clocks] {
      lappend clocks [get_name $clock]
    }
    set clocks [lsort -unique $clocks]
    if {$clocks eq "clk"} {
      incr core_gates
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $hold] || ![string is double -strict $setup] || abs($hold) > 1e6 || abs($setup) > 1e6} {
        lappend untimed [get_full_name $pin]
      }
    } elseif {$clocks eq "ring_clk"} {
      incr ring_gates
    } else {
      lappend unclocked "[get_full_name $cell] ($clocks)"
    }
  }
  item shift_${corner}_gate_clocks [expr {$core_gates + $ring_gates > 0 && [llength $unclocked] == 0}] \
    "$core_gates clock gates on clk, $ring_gates on ring_clk, [llength $unclocked] on neither[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"
  item shift_${corner}_gates [expr {$core_gates > 0 && [llength $untimed] == 0}] \
    "[expr {$core_gates - [llength $untimed]}] of $core_gates clock gates on clk time SE, [llength $untimed] untimed[expr {[llength $untimed] ? ", first [lindex $untimed 0]" : ""}]"
  item shift_${corner}_slack [expr {[worst max] >= 0 && [worst min] >= 0}] "worst setup [worst max] ps, worst hold [worst min] ps"
  puts "DONE netlist_${mode}_$corner"
  exit 0
}

# FUNCTIONAL MODE
# The worst setup slack read from the views must equal the views stage's
# report of this corner.
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set expected ""
set boundary $::env(BOUNDARY_DIR)/boundary_$corner.txt
foreach line [split [read [open $boundary]] "\n"] {
  if {[regexp {^whole_block\s+setup\s+(-?[\d.]+)} $line -> value]} {
    set expected $value
  }
}
if {$expected eq ""} {
  item func_${corner}_setup 0 "no whole_block setup line in $boundary"
} else {
  item func_${corner}_setup [expr {abs($slack - $expected) <= 0.5}] \
    "worst setup slack [format %.1f $slack] ps from the views, [format %.1f $expected] ps in the views stage's report"
}
item func_${corner}_slack [expr {[worst max] >= 0 && [worst min] >= 0}] "worst setup [worst max] ps, worst hold [worst min] ps"
puts "DONE netlist_${mode}_$corner"
