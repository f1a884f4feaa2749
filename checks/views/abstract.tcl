set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
set platform $::env(PLATFORM_DIR)
set top rosefish_cre
set failed 0
proc item {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { set ::failed 1 }
}

# LEF READ-BACK
read_lef $work/tech_overlap.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "FAIL lef_macro: no macro $top in $views/$top.lef"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
item lef_block [$master isBlock] "class [$master getType]"
item lef_size [expr {abs($width - 273.024) < 0.001 && abs($height - 181.98) < 0.001}] "$width by $height um"

# OUTLINE
set overlap {}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "OVERLAP"} {
    lappend overlap [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  }
}
set area 0
foreach box $overlap {
  lassign $box x0 y0 x1 y1
  set area [expr {$area + ($x1 - $x0) / double($dbu) * ($y1 - $y0) / double($dbu)}]
}
item lef_outline [expr {[llength $overlap] == 2 && abs($area - 40713.9) < 1}] "[llength $overlap] OVERLAP rectangles, [format %.1f $area] um2"

# PIN NAMES
set lef_pins {}
foreach mterm [$master getMTerms] {
  lappend lef_pins [$mterm getName]
}
set lef_pins [lsort $lef_pins]
item lef_pins [expr {[llength $lef_pins] == 430}] "[llength $lef_pins] pins, supplies included"

# TIMING MODELS
foreach corner {SS TT FF} {
  set file $views/${top}_$corner.lib
  if {[catch {read_liberty $file} message]} {
    item lib_$corner 0 "$file does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$cell eq ""} {
    item lib_$corner 0 "no cell $top in library ${top}_$corner"
    continue
  }
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [[$members next] bus_name]
      }
      $members finish
    } else {
      lappend names [$port bus_name]
    }
  }
  $ports finish
  set names [lsort $names]
  set missing [lmap name $lef_pins {expr {$name in $names ? [continue] : $name}}]
  set extra [lmap name $names {expr {$name in $lef_pins ? [continue] : $name}}]
  item lib_$corner [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $names] pins; not in Liberty: [lrange $missing 0 4]; not in LEF: [lrange $extra 0 4]"
}
puts "DONE abstract"
