source [file dirname [info script]]/common.tcl

load_checkpoint 2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour. The two have the same
# QN function with SE low, but different pins, so each instance is rebuilt
# under its own name with its connections, and SE joins scan_en. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "SCAN not swapped: [$inst getName] ([$master getName])"
    incr remaining
  }
}
puts "SCAN swapped $swapped flip-flops to scan flip-flops, $remaining sequential cells left"
if {$remaining > 0} {
  error "SCAN flip-flops without a scan twin remain"
}

save_checkpoint 2_2_scan.odb
