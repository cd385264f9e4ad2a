# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of the FDU at the slow corner
# ----------------------------------------------------------------------------

# gatesyn tools/synth.tcl SOURCES.., with RESULTS_DIR, REPORTS_DIR and SDC_FILE
set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)

source [file dirname [info script]]/../flow/settings.tcl

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets ps and fF
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_lef [concat $tech_lef $cell_lefs $macro_lefs]
flow_source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
unset_dont_use $clock_gate_cell

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top fdu -unit_per_file $argv

set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $clock_gate_cell -min_bits 4

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file mkdir $results/stages
synthesize -effort medium -stages $results/stages
write_hints $results/stages

report_results                > $reports/1_synth_results.txt
report_estimate -path_count 4 > $reports/1_synth_estimate.txt
report_cell_usage -flat       > $reports/1_synth_cells.txt
report_self_check             > $reports/1_synth_self_check.txt
write_register_record -flat     $reports/1_synth_registers.tsv
write_netlist -flat -paths      $results/1_synth.v
