# ----------------------------------------------------------------------------
# finish.tcl  Fill, final checks and the hand-off views
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set_thread_count 4

# The routed layout of the flow, or of an ECO where ROUTED_DB names it
if {[info exists ::env(ROUTED_DB)]} {
  read_db $::env(ROUTED_DB)
} else {
  read_db $::env(RESULTS_DIR)/7_hold_eco.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Fillers and decaps of every threshold flavour, largest first, since the
# placer fills each gap with cells of its neighbours' flavour
set fillers {}
foreach flavor {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db      $::env(RESULTS_DIR)/8_final.odb
write_def     $::env(RESULTS_DIR)/8_final.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $::env(RESULTS_DIR)/8_final.v

# Checks and reports on extracted wires, after the views are written, since
# the extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/8_final.spef
read_spef -corner slow $::env(RESULTS_DIR)/8_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/8_final.spef
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
