# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing on M2 to M7
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set_thread_count 8

read_db $::env(RESULTS_DIR)/6_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# The global routes travel in the database
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -output_drc           $::env(REPORTS_DIR)/7_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_signal_layer \
  -droute_end_iter      64 \
  -verbose              1

write_db $::env(RESULTS_DIR)/7_route.odb
