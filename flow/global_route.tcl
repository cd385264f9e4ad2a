# ----------------------------------------------------------------------------
# global_route.tcl  Global routing, with repair on its wires
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/5_cts.odb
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
# Margins for extraction: at 5 ps of hold margin a register missed by less
# than 1 ps of its margin at the fast corner in sign-off, and a macro input
# missed hold outright, so registers keep 10 ps and macro inputs 15. What
# the routed wires take beyond that is repaired after detailed routing. The
# scan enable tree ended 5 ps over the 320 ps slew limit at two clock-gate
# pins without the slew margin.
set setup_margin 5
set hold_margin  10
set slew_margin  10

# The constraints are read on the routed estimate, since they take the
# register nearest the tree's mean arrival as the ports' reference. Read
# before it, as up to r10, they took a register that the routed estimate
# clocks 18 ps after the mean at the fast corner in r10's base.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired here alone, on the routed estimate. Repair behind the
# tree, on the placement's wires, padded about 1,200 endpoints whose hold
# slack on the routed placement was 10 ps or more without them.
#
# The delay cells, barred elsewhere with the other fractional drives, give
# more delay for their area than a buffer. The first pass pads with them only
# where 40 ps of setup slack remains, and the second pads what is left with
# buffers down to 20 ps. With delay cells alone and no setup reserve, in run
# r08, the padding of the verdict_ready input took that path 36 ps below
# r07's setup slack.
set macro_hold_margin 5
set hold_uncertainty  8
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set macro_clock_pins [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input && name == clk"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] $macro_clock_pins
unset_case_analysis [get_ports scan_en]

source $flow_dir/macro_hold.tcl
unset_dont_use $hold_cells
puts "macro inputs: [pad_macro_inputs $hold_margin 40 HB2xp67_ASAP7_75t_L 6] delay cells on short branches"
repair_timing -hold -hold_margin $hold_margin -setup_margin 40
set_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 20
set_case_analysis 0 [get_ports scan_en]
set_clock_uncertainty -hold $hold_uncertainty $macro_clock_pins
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
