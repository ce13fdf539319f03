source /opt/signoff/sdc.tcl

# clocks, both from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# the chains shift and the resets come straight from their pins, bypassing the synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# core_clk: scan chains, 40% of the shift period each way
set core [at_mean_arrival core_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 4000 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# core_clk: functional ports at the larger budget of either revision
set core_inputs [get_ports {rd0_* rd1_* rd2_* rd3_* ret0_ready ret1_ready scrub_ready snoop0_* snoop1_* core_rst_n}]
set core_outputs [get_ports {ret0_valid ret0_data* ret0_tag* ret0_pc* ret0_slot* ret1_valid ret1_data* ret1_tag* ret1_pc* ret1_slot* scrub_valid scrub_pc* scrub_addr* scrub_half scrub_data* scrub_check* core_reset_done}]
set_input_delay {*}$core -max 500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 520 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring_clk: ring node, ring reset and ring scan chain, 40% of the period each way
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in* ring_rst_n scan_in[16]}]
set ring_outputs [get_ports {ring_out* scan_out[16]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ring_clk to core_clk: CTRL toggle and held word, status acknowledge
# the tester's clocks keep no phase relation, and the held word is stable for two synchronizer
# cycles before the toggle lands
set ring_senders [get_cells {u_ring.ctrl_req_reg u_ring.ctrl_held* u_ring.status_ack_reg}]
set_max_delay 1000 -ignore_clock_latency -from $ring_senders -to [get_clocks core_clk]
# no hold relation exists between the two clocks
set_false_path -hold -from $ring_senders -to [get_clocks core_clk]

# core_clk to ring_clk: status toggle and held counters, CTRL acknowledge
set core_senders [get_cells {u_ring.status_req_reg u_ring.status_held* u_ring.ctrl_ack_reg}]
set_max_delay 1000 -ignore_clock_latency -from $core_senders -to [get_clocks ring_clk]
# no hold relation exists between the two clocks
set_false_path -hold -from $core_senders -to [get_clocks ring_clk]
