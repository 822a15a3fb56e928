# units are ps and fF

# both clock ports carry the 100 MHz shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 75 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 8 [get_clocks ahb_hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is left free, so that its tree is timed at the shift clock to every SE pin, clock-gate test
# enable and SRAM enable gate, for its rise before shifting and its fall before the capture edge
# test_mode bypasses the reset synchronisers, which stay out of the chains
set_case_analysis 1 [get_ports test_mode]
# with test_mode set core_rst_n resets the flops directly, so it is held released while shifting
set_case_analysis 1 [get_ports core_rst_n]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival ahb_hclk]

# scan chains, east edge, with the fabric chain on bit 15
set scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 2500 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 2500 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs
set_input_delay {*}$fabric_edge -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[15]}]

# core ports
set core_inputs [get_ports {req_valid req_job[*] req_addr[*] req_len[*] req_op[*] req_tag[*] vrd_ready cpl_valid cpl_region[*] evt_ready}]
set core_outputs [get_ports {req_ready vrd_valid vrd_tag[*] vrd_grant vrd_region[*] evt_valid evt_data[*]}]
set_input_delay {*}$core_edge -max 2500 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2500 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# core reset, held by case analysis above
set_input_delay {*}$core_edge -max 2500 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_edge -max 2500 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 2500 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# No chain crosses between the clocks, so the crossings carry data only at a capture edge, under the
# same schemes as in the functional mode. They keep the functional bound of one core period. The bounds
# start at the registers, so that scan_en, the one port that reaches the flops of both clocks, is timed
# into the fabric flops as a port, for setup and hold, from the core edge: the tester runs both shift
# clocks in phase.
set_max_delay -ignore_clock_latency 940 -from [all_registers -clock core_clk] -to [get_clocks ahb_hclk]
# the same bound from the fabric side into the core
set_max_delay -ignore_clock_latency 940 -from [all_registers -clock ahb_hclk] -to [get_clocks core_clk]
# nor a hold check, as in the functional mode
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ahb_hclk]
# nor in the other direction
set_false_path -hold -from [all_registers -clock ahb_hclk] -to [get_clocks core_clk]
