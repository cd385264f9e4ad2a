# ----------------------------------------------------------------------------
# grid.tcl  Power grid from M1 rails to M9 straps
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells, with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# This offset keeps every M5 strap 0.6 um clear of the macros' pin ends, so
# that each crossing over a macro gets a whole via
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.44
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the deck's 45 nm spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their M4 pins join the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} -halo "$row_halo $row_halo $row_halo $row_halo"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
