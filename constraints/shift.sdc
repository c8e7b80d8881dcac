# hga_tile, scan shift mode (ps, fF)

# Ideal clocks until the flow sets this after clock tree synthesis and reads the file again
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks
# Both clocks come from the tester at the shift rate, edge aligned
set shift_period 5000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The accelerator may deliver the two clocks up to 30 ps apart at the pins (integration notes),
# so every path between them carries that skew on top of the margins
set pin_skew 30
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {28 + $pin_skew}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {8 + $pin_skew}]
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have only a typical view, so their delays get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every flop shifts in this mode, and the clock gates pass every edge through their test enable
set_case_analysis 1 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]
set port_budget 2000

# Streams on core_clk
set stream_inputs [get_ports -filter "direction == input" {fill_* task_* res_*}]
set stream_outputs [get_ports -filter "direction == output" {fill_* task_* res_*}]
set_input_delay {*}$core_edge -max $port_budget $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max $port_budget $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# AXI4-Lite on cfg_clk
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$cfg_edge -max $port_budget $axil_inputs
set_input_delay {*}$cfg_edge -min 0 $axil_inputs
set_output_delay {*}$cfg_edge -max $port_budget $axil_outputs
set_output_delay {*}$cfg_edge -min 0 $axil_outputs

# Scan chains, 0 to 7 on core_clk and 8 on cfg_clk
set scan_budget [expr {0.4 * $shift_period}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$cfg_edge -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_edge -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[8]}]

# Asynchronous resets
# The zero input delays only give the timer a clock for each reset pin
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_edge 0 [get_ports cfg_rst_n]

# core_rst_n is asynchronous and drives only the first flop of its three-flop synchronizer. The
# bound keeps that wire within one shift period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $shift_period
# Hold is cut because the synchronizer, not timing, resolves an edge next to the clock edge
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n likewise, within one shift period
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $shift_period
# Hold is cut because the synchronizer, not timing, resolves an edge next to the clock edge
set_false_path -hold -from [get_ports cfg_rst_n]
