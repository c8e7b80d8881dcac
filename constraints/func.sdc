# hga_tile, functional mode (ps, fF)

# Ideal clocks until the flow sets this after clock tree synthesis and reads the file again
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core_clk
# 833 ps is the 1.2 GHz grade of release 1.5. The 32-lane derivative runs at the 1.06 GHz
# part's 943 ps, which its sign-off configuration and its make rules give as HGA_CORE_PERIOD_PS.
set core_period 833
if {[info exists ::env(HGA_CORE_PERIOD_PS)] && $::env(HGA_CORE_PERIOD_PS) ne ""} {
    set core_period $::env(HGA_CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk
# It is divided outside the tile from the core_clk source, with its rising edges on core_clk
# rising edges. We create it at exactly twice the period, not the rounded 1667 ps, so that the
# edges stay aligned and every path between the two clocks is timed as a synchronous path.
set cfg_period [expr {2 * $core_period}]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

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

# Scan shift is off in this mode, which leaves the scan multiplexers and the clock gates' test
# enables on their functional path
set_case_analysis 0 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# Fill and task streams (south, network router)
set router_inputs [get_ports -filter "direction == input" {fill_* task_*}]
set router_outputs [get_ports -filter "direction == output" {fill_* task_*}]
set_input_delay {*}$core_edge -max 380 $router_inputs
set_input_delay {*}$core_edge -min 0 $router_inputs
set_output_delay {*}$core_edge -max 380 $router_outputs
set_output_delay {*}$core_edge -min 0 $router_outputs

# Result stream (north, write-back block)
set result_inputs [get_ports -filter "direction == input" res_*]
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$core_edge -max 380 $result_inputs
set_input_delay {*}$core_edge -min 0 $result_inputs
set_output_delay {*}$core_edge -max 380 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# AXI4-Lite (west, control hub across the die)
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$cfg_edge -max 1030 $axil_inputs
set_input_delay {*}$cfg_edge -min 0 $axil_inputs
set_output_delay {*}$cfg_edge -max 1030 $axil_outputs
set_output_delay {*}$cfg_edge -min 0 $axil_outputs

# Scan access (west), chains 0 to 7 on core_clk and chain 8 on cfg_clk
set scan_share 0.4
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max [expr {$scan_share * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {$scan_share * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$cfg_edge -max [expr {$scan_share * $cfg_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_edge -max [expr {$scan_share * $cfg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[8]}]

# Asynchronous resets
# The zero input delays only give the timer a clock for each reset pin
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_edge 0 [get_ports cfg_rst_n]

# core_rst_n is asynchronous and drives only the first flop of its three-flop synchronizer. The
# bound keeps that wire within one core_clk period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Hold is cut because the synchronizer, not timing, resolves an edge next to the clock edge
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n likewise, within one cfg_clk period
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $cfg_period
# Hold is cut because the synchronizer, not timing, resolves an edge next to the clock edge
set_false_path -hold -from [get_ports cfg_rst_n]
