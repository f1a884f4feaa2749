source [file dirname [info script]]/common.tcl

# One corner a session: with several loaded, a view takes the slow corner's
# clock-to-output at the fast one too.
set corner $::env(VIEW_CORNER)
set view_dir $out_dir/views
file mkdir $view_dir

suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $out_dir/6_final.odb
read_spef $out_dir/6_final.spef

set ::clock_tree_built 1
set ::timing_model 1
read_sdc $constraints_dir/func.sdc
write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib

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
  set channel [open $out_dir/notch.txt w]
  puts $channel "$notch_x $notch_y"
  close $channel
  set ::timing_model 0
  read_sdc $constraints_dir/func.sdc
  write_sdc -no_timestamp $view_dir/${top}_func.sdc
  file copy -force $out_dir/6_final.v $view_dir/$top.v
  file copy -force $out_dir/6_final.spef $view_dir/$top.spef
  file copy -force $out_dir/6_final.gds $view_dir/$top.gds
}
