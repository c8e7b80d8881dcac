# Layout settings of hga_tile32, the tile at 32 lanes in an outline of its own, read by
# flow/settings.tcl after the 16-lane settings, which hold wherever this file is silent

# Outline
# Frozen at the derivative's trial (runs/tile32-trial.rst): 408 rows of 7,140 sites make the
# core 385.560 x 110.160 um and the die 393.120 x 112.320 um, which 46% and 3.5:1 gave from
# its synthesized netlist of 71,548 cells.
set frozen_core_rows 408
set frozen_core_sites 7140

# Pins: those of releases 1.2 to 1.5, spread over the longer edges (flow/floorplan.tcl)
set pins_source_die {379.890 108.540}

# Spare clusters of 16 gates and flops: one in each of the 32 MAC lanes, and the other units
# at 1.3's rate of 1.5% of their function cells at placement, in clusters of 16, from the
# trial's counts (u_fuse 20,735, u_attn 11,705, u_ctrl 4,279, u_xbar 3,387, u_fetch 1,647).
# By that rate the MAC array would have 25, fewer than its lanes.
set spare_clusters {u_mac 32 u_fuse 19 u_attn 11 u_ctrl 4 u_xbar 3 u_fetch 2}
