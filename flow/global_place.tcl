# ----------------------------------------------------------------------------
# global_place.tcl  Global placement with the scan chains stitched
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

global_placement -timing_driven -density $place_density

# Chains follow the first placement, then the cells settle around them.
# The frozen netlist keeps the chains that the base stitched.
if {$outline eq "base"} {
  source $flow_dir/scan_stitch.tcl
  global_placement -incremental -timing_driven -density $place_density
}

source $flow_dir/checks.tcl

write_db      $::env(RESULTS_DIR)/3_global_place.odb
write_def     $::env(RESULTS_DIR)/3_global_place.def
write_verilog -remove_cells $tap_cell $::env(RESULTS_DIR)/3_global_place.v
