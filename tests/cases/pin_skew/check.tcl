# Pin skew check of a timing view: cfg_clk arrives SKEW ps after core_clk at the tile.
# Prints the worst max_skew slack; the make rule expects it met at 25 ps and violated at 35.
read_liberty $::env(VIEW)
read_verilog tests/cases/pin_skew/top.v
link_design top
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name cfg_clk -period 1666 [get_ports cfg_clk]
set_clock_latency -source $::env(SKEW) [get_clocks cfg_clk]
report_check_types -max_skew -verbose
