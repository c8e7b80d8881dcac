# hga_tile power grid

source flow/settings.tcl
read_db $layout_dir/scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 straps stand on the platform's 5.4 um pitch and run over the macros,
# where they cross the SRAMs' M4 supply stripes. M8 and M9 carry nothing but
# power, so their straps are wide. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# A via stack straight from M5 to the wide M8 straps leaves M6 and M7 pads as tall as the
# strap, past the deck's 640 nm limit for M6. M6 and M7 straps under the mesh carry the
# current between them instead, at 544 nm, an odd multiple of half the minimum width as the
# deck wants. With M6 at 288 nm and M7 every 21.6 um the drop on VSS at the adjacency ring
# was 3.1%, so both stand every 10.8 um.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.528
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 4.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0

# Vias
# The cut pitches keep V6 at the deck's spacing and V8 clear of the M9 wire rule.
# pdngen's default arrays break both.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $layout_dir/pdn.odb
write_def $layout_dir/pdn.def
