# Runs the flow's placement gate on a database named by GATE_DB.
source flow/common.tcl
read_views
read_db $::env(GATE_DB)
set_parasitic_layers
read_constraints func
estimate_parasitics -placement
if {[catch {source flow/gate_checks.tcl} message]} {
  puts "FAIL gate: $message"
  exit 1
}
