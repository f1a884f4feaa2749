source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/flavours.tcl

# One corner and one mode a session: with several corners loaded, a view takes
# the slow corner's clock-to-output at the fast one too.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $out_dir/views
file mkdir $view_dir

suppress_message STA 1212
read_routed_views $corner
read_db $out_dir/6_final.odb
add_rvt_lef
read_spef $out_dir/6_final.spef
set ::clock_tree_built 1

# Each mode's constraints are written in each corner's session, because the
# port budgets count from the register at the mean clock arrival, which
# differs from corner to corner. The first line names the corner.
proc write_view_sdc {mode} {
  set file $::view_dir/${::top}_${mode}_$::corner.sdc
  write_sdc -no_timestamp $file.tmp
  set channel [open $file w]
  puts $channel "# Rosefish-CRE $mode mode at $::corner, written by flow/views.tcl in a session of the $::corner corner"
  puts -nonewline $channel [read [open $file.tmp]]
  close $channel
  file delete $file.tmp
}

# SHIFT MODE SDC
if {$mode eq "shift"} {
  read_sdc $constraints_dir/shift.sdc
  write_view_sdc shift
  exit 0
}

# TIMING MODEL
set ::timing_model 1
read_sdc $constraints_dir/func.sdc
write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib

# BOUNDARY MARGINS
# Read with the sign-off SDC, whose ports are driven, so that the slacks are
# those of the block's own timing at this corner.
set ::timing_model 0
read_sdc $constraints_dir/func.sdc
proc boundary_line {channel group check paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no $check path for $group"
  }
  puts $channel [format "%-22s %-5s %9.1f  %s -> %s" $group $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# The reset pins have a bounded delay and no hold check.
set groups [list \
  ingress_in {setup hold} [list -from [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]] \
  ingress_ready_out {setup hold} [list -to [get_ports s_axis_tready]] \
  egress_out {setup hold} [list -to [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]] \
  egress_ready_in {setup hold} [list -from [get_ports m_axis_tready]] \
  ring_in {setup hold} [list -from [get_ports {ring_in_valid ring_in_data[*]}]] \
  ring_out {setup hold} [list -to [get_ports {ring_out_valid ring_out_data[*]}]] \
  resets_in {setup} [list -from [get_ports {rst_n ring_rst_n}]] \
  whole_block {setup hold} {}]
set channel [open $report_dir/boundary_$corner.txt w]
puts $channel "corner $corner, mode func, slack in ps"
foreach {group checks options} $groups {
  foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    boundary_line $channel $group $check [find_timing_paths {*}$options -path_delay $delay -group_path_count 1]
  }
}
close $channel
puts [read [open $report_dir/boundary_$corner.txt]]
write_view_sdc func

# ABSTRACT, NETLIST, PARASITICS, GDS
if {$corner eq "SS"} {
  # The notch belongs to the transmit scheduler, so the abstract is cut to the
  # L: its obstructions are clipped and OVERLAP rectangles give the outline.
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract_box.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set notch [[lindex [$block getBlockages] 0] getBBox]
  set notch_x [expr {[$notch xMin] / double($dbu)}]
  set notch_y [expr {[$notch yMin] / double($dbu)}]
  file copy -force $out_dir/abstract_box.lef $view_dir/$top.lef
  puts [exec python3 flow/lef_l_shape.py $view_dir/$top.lef $notch_x $notch_y]
  set notch_file [open $out_dir/notch.txt w]
  puts $notch_file "$notch_x $notch_y"
  close $notch_file

  # PIN EDGES
  # One line a port group, with its span along the edge, for the integration
  # notes.
  set groups {}
  foreach term [$block getBTerms] {
    regsub {\[\d+\]$} [$term getName] {[*]} group
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [[$box getTechLayer] getName]]
      }
    }
  }
  set pin_file [open $report_dir/pins.txt w]
  puts $pin_file "group, shapes, x span, y span (shape centres, um), layers"
  foreach group [lsort -dictionary [dict keys $groups]] {
    set shapes [dict get $groups $group]
    set xs [lsort -real [lmap shape $shapes {lindex $shape 0}]]
    set ys [lsort -real [lmap shape $shapes {lindex $shape 1}]]
    puts $pin_file [format "%-18s %4d  x %8.3f %8.3f  y %8.3f %8.3f  %s" $group [llength $shapes] \
      [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] [lsort -unique [lmap shape $shapes {lindex $shape 2}]]]
  }
  close $pin_file
  file copy -force $out_dir/6_final.v $view_dir/$top.v
  file copy -force $out_dir/6_final.spef $view_dir/$top.spef
  file copy -force $out_dir/6_final.gds $view_dir/$top.gds
}
