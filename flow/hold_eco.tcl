# ----------------------------------------------------------------------------
# hold_eco.tcl  Hold repair on the routed layout's extracted wires
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/7_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The constraints take the ports' reference register on the extracted
# wires, and the wires are read again after them for the ports' loads
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_route.spef
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold was repaired after global routing to 10 ps at the registers and
# 15 ps at the macro inputs, on the router's estimate. The ends that the
# extracted wires leave under those margins get delay cells here, the
# macro inputs on their short branches first, then the rest where 20 ps of
# setup slack remains. The added cells are the only ones that move. With
# 5 ps here the sign-off found +3.6 ps at the fast corner, and repair's own
# padding at a director macro's address pin took 9 ps off the reduced
# outline's worst setup path.
set eco_hold_margin   10
set macro_hold_margin 5
set hold_uncertainty  8
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set macro_clock_pins [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input && name == clk"]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

global_route -start_incremental
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] $macro_clock_pins
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
source $flow_dir/macro_hold.tcl
puts "macro inputs: [pad_macro_inputs $eco_hold_margin 40 HB2xp67_ASAP7_75t_L 6] delay cells on short branches"
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 20
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
set_clock_uncertainty -hold $hold_uncertainty $macro_clock_pins

set added {}
set held  {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
puts "hold eco: [llength $added] cells added"

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental \
  -guide_file $::env(RESULTS_DIR)/7_hold_eco.guide

detailed_route \
  -output_drc           $::env(REPORTS_DIR)/7_hold_eco_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_signal_layer \
  -droute_end_iter      64 \
  -verbose              1
check_placement -verbose

write_db $::env(RESULTS_DIR)/7_hold_eco.odb
