# ----------------------------------------------------------------------------
# reduced_global_place.tcl  Global placement of the frozen netlist
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The chains stay as the frozen netlist stitched them
global_placement -timing_driven -density $place_density

source $flow_dir/checks.tcl

write_db      $::env(RESULTS_DIR)/3_global_place.odb
write_def     $::env(RESULTS_DIR)/3_global_place.def
write_verilog -remove_cells $tap_cell $::env(RESULTS_DIR)/3_global_place.v
