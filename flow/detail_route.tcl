# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing on M2 to M7
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set_thread_count 4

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

# Timing on extracted wires, after the database is written, since the
# extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/7_route.spef
read_spef -corner slow $::env(RESULTS_DIR)/7_route.spef
read_spef -corner fast $::env(RESULTS_DIR)/7_route.spef
report_wns -digits 1 > $::env(REPORTS_DIR)/7_route_timing.txt
report_tns -digits 1 >> $::env(REPORTS_DIR)/7_route_timing.txt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format summary >> $::env(REPORTS_DIR)/7_route_timing.txt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format summary >> $::env(REPORTS_DIR)/7_route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/7_route_timing.txt
