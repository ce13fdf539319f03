source /opt/signoff/sdc.tcl

# the ECO revision takes the final read-return and return-port budgets
if {![info exists revision]} {
  set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
}
set read_budget [dict get {base 400 eco 500} $revision]
set return_budget [dict get {base 420 eco 520} $revision]

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# scan shift is off and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it takes twice the margin; its setup and hold times
# grow in both analyses, since a smaller check would help
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# core_clk: read returns
set core [at_mean_arrival core_clk]
set read_ports [get_ports {rd0_* rd1_* rd2_* rd3_*}]
set_input_delay {*}$core -max $read_budget $read_ports
set_input_delay {*}$core -min 0 $read_ports

# core_clk: return ports
set return_outputs [get_ports {ret0_valid ret0_data* ret0_tag* ret0_pc* ret0_slot* ret1_valid ret1_data* ret1_tag* ret1_pc* ret1_slot*}]
set return_ready [get_ports {ret0_ready ret1_ready}]
set_output_delay {*}$core -max $return_budget $return_outputs
set_output_delay {*}$core -min 0 $return_outputs
set_input_delay {*}$core -max $return_budget $return_ready
set_input_delay {*}$core -min 0 $return_ready

# core_clk: scrub port and write snoops
set scrub_outputs [get_ports {scrub_valid scrub_pc* scrub_addr* scrub_half scrub_data* scrub_check*}]
set scrub_inputs [get_ports {scrub_ready snoop0_* snoop1_*}]
set_output_delay {*}$core -max 450 $scrub_outputs
set_output_delay {*}$core -min 0 $scrub_outputs
set_input_delay {*}$core -max 450 $scrub_inputs
set_input_delay {*}$core -min 0 $scrub_inputs

# core_clk: reset status
set_output_delay {*}$core -max 420 [get_ports core_reset_done]
set_output_delay {*}$core -min 0 [get_ports core_reset_done]

# core_clk: test ports, held by the tester in this mode
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -max 400 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 420 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# ring_clk: ring node, 40% of the period each way
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# ring_clk: ring scan chain
set_input_delay {*}$ring -max 400 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 420 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# asynchronous resets
# each reset pin reaches only the first flop of its synchronizer, so its timing from the pin is a
# bound on wire delay, not a budget against a clock
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# the synchronizer's first flop may go metastable, so a hold check on the pin means nothing
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ring_clk to core_clk: CTRL toggle and held word, status acknowledge
# the held word is stable for two synchronizer cycles before the toggle lands, so only a bound on
# its delay is needed
set ring_senders [get_cells {u_ring.ctrl_req_reg u_ring.ctrl_held* u_ring.status_ack_reg}]
set_max_delay 1000 -ignore_clock_latency -from $ring_senders -to [get_clocks core_clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from $ring_senders -to [get_clocks core_clk]

# core_clk to ring_clk: status toggle and held counters, CTRL acknowledge
# the held status is stable for two synchronizer cycles before the toggle lands
set core_senders [get_cells {u_ring.status_req_reg u_ring.status_held* u_ring.ctrl_ack_reg}]
set_max_delay 1000 -ignore_clock_latency -from $core_senders -to [get_clocks ring_clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from $core_senders -to [get_clocks ring_clk]
