yosys -import

set top rosefish_cre
set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)

# LIBERTY
# LVT is the main flavour and gives the flip-flops; SLVT is offered to the
# mapper for the critical paths and its share is held by checks/slvt_share.py.
set lib_dir $platform/lib/NLDM
set flavours {L SL}
set libs {}
foreach vt $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set macro_lib $lib_dir/fakeram_256x128.lib

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# Cells kept out of mapping. DFFHQx4 has no scan twin, the scan and clock-gate
# cells are placed by the flow and the RTL only, and the small xp cells crowd M1.
set dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* DFFASRHQN*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

foreach lib $libs {
  read_liberty -lib $lib
}
read_liberty -lib $macro_lib

# ELABORATION
# Arrays are registers: the flags store and the FIFOs are flip-flops by design,
# and their words are written on clocks of their own gates, which memory
# mapping refuses.
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions --no-implicit-memories]
foreach dir [split [string trim [expr {[info exists ::env(RTL_INCLUDE)] ? $::env(RTL_INCLUDE) : ""}]]] {
  if {$dir ne ""} {
    lappend slang_args -I $dir
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Adders go to a Kogge-Stone carry network in plain gates; the kit's FA and HA
# cells are left out, because their ripple chains miss the core period.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# REGISTER NAMES
# Equivalence matches registers by name, so flops are named after their outputs.
splitnets
yosys rename -wire t:*DFF*
opt_clean

# MAPPING
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_L"
puts $channel "set_load 10.0"
close $channel
# ABC maps for delay against a target below the period. Its default script
# restructures the normalizer's prefix trees into long OR chains and then
# relaxes every path up to the period; the target leaves room for clock to
# output, setup, uncertainty, derate and the wires that placement adds.
set abc_target_ps 700
abc -script [file dirname [info script]]/abc_speed.script -D $abc_target_ps -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat -liberty $macro_lib {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
