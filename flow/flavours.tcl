# Views for the stages after the routed hold repair, which may leave RVT cells
# in the database beside LVT and SLVT. RVT has the same outlines and pins as
# the other flavours and is only slower, so a swap to it moves no wire.
# Sourced after common.tcl; the corners are named as the Liberty files end.
proc read_routed_views {corners} {
  set lib_dir $::platform/lib/NLDM
  set lef_dir $::platform/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x128.lef

  source $::platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT SLVT RVT} {
      # The kit has two identical copies of the fast RVT SIMPLE library;
      # the first one is read.
      foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
          continue
        }
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  }
}

# read_db replaces the libraries read before it, so a database saved before
# the repair gets the RVT cells' LEF afterwards.
proc load_routed_checkpoint {name corners} {
  read_routed_views $corners
  read_db $::out_dir/$name
  add_rvt_lef
  set_parasitic_layers
}

proc add_rvt_lef {} {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
    read_lef $::platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
}

# The same buffer or clock gate in the next faster or slower flavour, or
# NULL.
proc flavour_twin {inst direction} {
  set master [[$inst getMaster] getName]
  if {![regexp {^((?:BUF|ICG)\w+)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    return NULL
  }
  if {$direction eq "faster"} {
    set twins {R L L SL}
  } else {
    set twins {SL L L R}
  }
  if {![dict exists $twins $flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $twins $flavour]]
}
