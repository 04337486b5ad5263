# capim_td scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks, both shifting at 100 MHz
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The banks have only a typical view, so they get twice the derate of the cells.
foreach bank {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$bank]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$bank]
}

# Every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ports in core_clk; scan chains 0 to 14 shift in core_clk
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {rst_n scan_en cmd_valid cmd_data[*] exp_valid exp_data[*] cmp*_valid cmp*_data[*] ras_ready}]
set core_outputs [get_ports {cmd_ready exp_ready cmp*_ready clu*_valid clu*_data[*] ras_valid ras_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports in apb_clk; scan chain 15 shifts in apb_clk
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Crossings between core_clk and apb_clk
# The clocks are asynchronous. Every path between them starts at a register named here and
# ends at a synchronizer's first stage or a hold register that the handshake samples once
# stable. Each gets one core period, without clock latency, and no hold check.
set request_from [get_cells {u_ctrl.apb_request*}]
set request_to [get_pins {u_ctrl.u_sync_core.sync_stage1*/D}]
# APB request level into its core synchronizer: one core period
set_max_delay 1066.6 -ignore_clock_latency -from $request_from -to $request_to
# No hold check across the asynchronous request crossing
set_false_path -hold -from $request_from -to $request_to

set acknowledge_from [get_cells {u_ctrl.core_acknowledge* u_reset.core_in_reset*}]
set acknowledge_to [get_pins {u_ctrl.u_sync_apb.sync_stage1*/D}]
# Acknowledge and core reset levels into the APB synchronizer: one core period
set_max_delay 1066.6 -ignore_clock_latency -from $acknowledge_from -to $acknowledge_to
# No hold check across the asynchronous acknowledge crossing
set_false_path -hold -from $acknowledge_from -to $acknowledge_to

set write_hold_from [get_cells {u_ctrl.apb_addr_hold* u_ctrl.apb_write_hold* u_ctrl.apb_wdata_hold*}]
set write_hold_to [get_pins {u_ctrl.core_addr*/D u_ctrl.core_write*/D u_ctrl.core_wdata*/D}]
# Held address and write data, sampled after the request is synchronized
set_max_delay 1066.6 -ignore_clock_latency -from $write_hold_from -to $write_hold_to
# Held write data is stable for two core cycles before it is sampled
set_false_path -hold -from $write_hold_from -to $write_hold_to

set read_hold_from [get_cells {u_ctrl.core_rdata_hold* u_ctrl.core_error_hold*}]
set read_hold_to [get_pins {u_ctrl.apb_prdata*/D u_ctrl.apb_pslverr*/D}]
# Held read data and error, sampled after the acknowledge is synchronized
set_max_delay 1066.6 -ignore_clock_latency -from $read_hold_from -to $read_hold_to
# Held read data is stable for two APB cycles before it is sampled
set_false_path -hold -from $read_hold_from -to $read_hold_to
