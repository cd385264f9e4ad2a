# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, taps, pins, grid and scan flops
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count 4

# The reduced outline starts from the base's scan-inserted netlist, frozen
# with its chains stitched
if {$outline eq "reduced"} {
  read_verilog $::env(FROZEN_NETLIST)
} else {
  read_verilog $::env(RESULTS_DIR)/1_synth.v
}
link_design fdu
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Outline
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
source $flow_dir/macros.tcl

# Taps, with rows cut at the macros' halos
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $row_halo -halo_width_y $row_halo

# Pins
if {$outline eq "reduced"} {
  source $flow_dir/reduced_pins.tcl
} elseif {[info exists ::env(PIN_ORDER)]} {
  source $flow_dir/fixed_pins.tcl
} else {
  source $flow_dir/pins.tcl
}

# Power grid
source $flow_dir/grid.tcl

# Scan flip-flops
if {$outline eq "base"} {
  source $flow_dir/scan_swap.tcl
}
global_connect

report_design_area

write_db $::env(RESULTS_DIR)/2_floorplan.odb
