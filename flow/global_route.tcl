# ----------------------------------------------------------------------------
# global_route.tcl  Global routing, with repair on its wires
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Signals on M2 to M7, clocks on M4 to M7. M8 and M9 carry the grid alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route \
  -guide_file             $::env(RESULTS_DIR)/6_global_route.guide \
  -congestion_iterations  100 \
  -congestion_report_file $::env(REPORTS_DIR)/6_global_route_congestion.rpt \
  -verbose

# Repair on the routed estimate, with the changed nets routed again. As in
# placement, scan enable and test mode are free while slew is repaired, so
# that their trees are repaired too.
#
# Margins for extraction: at 5 ps of hold margin two macro inputs missed
# hold by 1.3 ps at the fast corner in sign-off, and the scan enable tree
# ended 5 ps over the 320 ps slew limit at two clock-gate pins
set setup_margin 5
set hold_margin  10
set slew_margin  10

estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental \
  -guide_file             $::env(RESULTS_DIR)/6_global_route.guide \
  -congestion_report_file $::env(REPORTS_DIR)/6_global_route_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
source $flow_dir/checks.tcl

write_db      $::env(RESULTS_DIR)/6_global_route.odb
write_def     $::env(RESULTS_DIR)/6_global_route.def
write_verilog -remove_cells $tap_cell $::env(RESULTS_DIR)/6_global_route.v

source $flow_dir/reports.tcl
