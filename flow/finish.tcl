# ----------------------------------------------------------------------------
# finish.tcl  Fill, final checks and the hand-off views
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Fillers and decaps of the primary threshold, largest first
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L
                  FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

estimate_parasitics -placement
source $flow_dir/checks.tcl

write_db      $::env(RESULTS_DIR)/8_final.odb
write_def     $::env(RESULTS_DIR)/8_final.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $::env(RESULTS_DIR)/8_final.v

source $flow_dir/reports.tcl
