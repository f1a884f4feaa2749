source [file dirname [info script]]/common.tcl

read_views
read_verilog $out_dir/1_synth.v
link_design $top
set_parasitic_layers
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The outline was frozen with the RTL and is fixed here, so that an ECO or a
# tool update cannot move the die, the notch or the pins that the NIC top has
# reserved. It was derived once (doc/spec.rst, "Outline"): the die is the
# bounding box of the L, W = 1.5 H, the notch (0.4 W by 0.45 H, upper right)
# belongs to the neighbouring block, and the L held the synthesized cells, with
# flip-flops at the area of their scan twins, and the macros at 53%. H was
# snapped up to whole row pairs (0.54 um), W to 0.432 um columns, and the notch
# corner to the same grids.
set die_width 273.024
set die_height 181.98
set notch_x 163.728
set notch_y 99.9

# The stage prints the L utilization that the current netlist gives at the
# frozen outline. Flip-flops count at the area of their scan twins, which
# replace them right after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set cell_area [expr {$cell_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "FLOORPLAN frozen outline W %.3f um, H %.3f um, die %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "FLOORPLAN frozen notch from x %.3f um and y %.3f um; L area %.1f um2" $notch_x $notch_y $l_area]
puts [format "FLOORPLAN cells %.1f um2 (%d flip-flops at scan area), macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "FLOORPLAN L utilization at the frozen outline %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# The macro row must fit under the notch with the core margin and a halo.
set margin 2.16
set macro_halo 2.0
set macro_height 84.0
set macro_width 16.72
if {$notch_y < $margin + $macro_height + $macro_halo} {
  error "FLOORPLAN the bottom strip ($notch_y um) does not hold the $macro_height um macros"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# NOTCH
# Hard placement blockage and routing obstructions on every signal layer.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch
}

# MACROS
# One row along the bottom. A slice is bank A mirrored (pins facing right), a
# channel for the slice's registers and adders, and bank B (pins facing left).
# Slices abut back to back and end at the right core edge, which leaves a
# column at the left for the ring node.
set channel 18.144
set slice_width [expr {2 * $macro_width + $channel}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {slice_(\d+)\W+u_bank_([ab])\W} [$inst getName] -> slice bank]} {
    error "FLOORPLAN cannot tell slice and bank of [$inst getName]"
  }
  lappend macros [list $slice $bank [$inst getName]]
}
set slice_count [expr {[llength $macros] / 2}]
set core_right [expr {$die_width - $margin}]
set row_left [expr {$core_right - $slice_count * $slice_width}]
set ring_column [expr {$row_left - $margin}]
puts [format "FLOORPLAN %d slices of %.2f um from x %.2f, ring column %.2f um wide" \
  $slice_count $slice_width $row_left $ring_column]
if {$ring_column < 20.0} {
  error "FLOORPLAN no room left of slice 0 for the ring node"
}

foreach macro [lsort -index 0 -integer $macros] {
  lassign $macro slice bank name
  set x [expr {$row_left + $slice * $slice_width}]
  if {$bank eq "a"} {
    set orientation MY
  } else {
    set x [expr {$x + $macro_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $margin] -orientation $orientation
}

# ROWS AND TAPS
# Rows that reach into the notch are shortened to end 1 um before its edge;
# cut_rows handles only the macros. The row just below the notch is shortened
# too, because its top rail would lie on the notch edge. Every row end gets a
# tap, so the short rows beside macros are covered as well.
set row_end [expr {round(($notch_x - 1.0) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $notch 1] || [$box xMax] <= $row_end} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {($row_end - [$box xMin]) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites $site_width
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Ingress on the left edge above the macro row, with clk and rst_n below it;
# ring and scan on the bottom edge left of slice 0; egress on the notch edge.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}
set ingress [concat [port_names s_axis_tvalid] [port_names s_axis_tready] [port_names s_axis_tlast] \
  [port_names s_axis_tuser*] [port_names s_axis_tdata*]]
set core_clock {clk rst_n}
set ring [concat {ring_clk ring_rst_n} [port_names ring_in_valid] [port_names ring_in_data*] \
  [port_names ring_out_valid] [port_names ring_out_data*]]
set scan [concat {scan_en} [port_names scan_in*] [port_names scan_out*]]
set egress [concat [port_names m_axis_tready] [port_names m_axis_tvalid] [port_names m_axis_tlast] \
  [port_names m_axis_tuser*] [port_names m_axis_tdata*]]

set edge_gap 4.0
set_io_pin_constraint -pin_names $ingress -region [format "left:%.3f-%.3f" [expr {$notch_y + $edge_gap}] [expr {$die_height - $edge_gap}]] -group -order
set_io_pin_constraint -pin_names $core_clock -region [format "left:%.3f-%.3f" [expr {$notch_y - 12.0}] [expr {$notch_y - 4.0}]] -group -order
set ring_end [expr {$ring_column * 0.8}]
set_io_pin_constraint -pin_names $ring -region [format "bottom:%.3f-%.3f" $edge_gap $ring_end] -group -order
set_io_pin_constraint -pin_names $scan -region [format "bottom:%.3f-%.3f" $ring_end [expr {$row_left - 1.0}]] -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude [format "top:%.3f-%.3f" $notch_x $die_width] -exclude [format "right:%.3f-%.3f" $notch_y $die_height]

# The notch edge lies inside the die, where the pin placer does not reach, so
# the egress pins are placed one by one on M4 tracks at x = 0.6 W.
set pin_pitch [expr {floor(($die_height - $notch_y - 2 * $edge_gap) / [llength $egress] / 0.048) * 0.048}]
set y [expr {ceil(($notch_y + $edge_gap) / 0.048) * 0.048 + 0.012}]
foreach name $egress {
  place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - 0.1}] $y] -pin_size {0.2 0.024} -placed_status
  set y [expr {$y + $pin_pitch}]
}

# REPORT
set channel_file [open $report_dir/floorplan.txt w]
puts $channel_file [format "die %.3f %.3f" $die_width $die_height]
puts $channel_file [format "notch %.3f %.3f %.3f %.3f" $notch_x $notch_y $die_width $die_height]
puts $channel_file [format "cell_area %.1f" $cell_area]
puts $channel_file [format "macro_area %.1f" $macro_area]
puts $channel_file [format "flip_flops %d" $flop_count]
close $channel_file

save_checkpoint 2_1_floorplan.odb
