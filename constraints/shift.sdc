# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# CLOCK MARGINS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Shift mode holds the scan enable of every scan flop high, so that each takes
# its scan input. The case analysis sits on the flops' SE pins, not on the
# port: from the port it would also hold the clock gates' SE pins at 1, and
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so
# the registers behind the gates would have no clock. The clock gates' SE
# pins stay on the free scan_en input, which the tester holds high in shift.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
# The ring node's clock gates take scan_en across from the core clock, to
# which its port budget is counted, so their checks on SE would be a crossing
# that starts 4 ns into the period. The tester holds scan_en high through the
# whole shift and changes it only with both clocks stopped, so there is no
# transition to time there in this mode; held at 1 instead, SE would stop the
# ring clock in OpenSTA, as above. The core clock's gates keep their checks
# on SE, which time scan_en against its budget, setup and hold. The ring
# node's table gate runs on the core clock, so the gates are named one by one.
set ring_gates [get_cells -filter "ref_name =~ ICG*" {u_ring_node.gen_working*.u_range_gate.* \
  u_ring_node.gen_working*.u_exp_gate.* u_ring_node.u_committed_gate.*}]
set_disable_timing -from CLK -to SE $ring_gates

# PORT ENVIRONMENT
# A timing model would count the port drivers into its arcs (the clock
# driver into every arc), so the view session (::timing_model set) leaves all
# ports undriven and the NIC top times its own drivers.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# CORE PORTS
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# ASYNCHRONOUS RESETS
# Both resets are synchronized inside, so they are bounded to one core period
# from the pin to the first synchronizer stage and have no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizer's first stage absorbs any hold miss of an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The clocks stay asynchronous in shift mode, although both run at 10 ns, so
# each crossing keeps the functional bound and latency is left out.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound of the ring to core direction, for the same reason.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold of the ring to core direction is cut for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
