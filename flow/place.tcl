# ----------------------------------------------------------------------------
# place.tcl  Repair and detailed placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/3_global_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Scan enable and test mode reach every register. Their case analysis is
# lifted while slew and load are repaired, so that both get buffer trees.
# Every port then meets a buffer of its own before any logic, scan_out too,
# which scan_en at 0 would make a constant that gets none.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup
detailed_placement
improve_placement

# Legalization moves repair buffers out of the bank channels, so the worst
# paths are repaired once more on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $flow_dir/checks.tcl

write_db      $::env(RESULTS_DIR)/4_place.odb
write_def     $::env(RESULTS_DIR)/4_place.def
write_verilog -remove_cells $tap_cell $::env(RESULTS_DIR)/4_place.v

source $flow_dir/reports.tcl
