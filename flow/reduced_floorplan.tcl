# ----------------------------------------------------------------------------
# reduced_floorplan.tcl  Frozen netlist in the reduced outline
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/reduced.tcl
source $flow_dir/libraries.tcl
set_thread_count 4

# The base's scan-inserted netlist, chains stitched
read_verilog $::env(FROZEN_NETLIST)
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

# Macros, at the base's places
source $flow_dir/macros.tcl

# Taps, with rows cut at the macros' halos
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $row_halo -halo_width_y $row_halo

# Pins copied from the base layout's DEF. West, north and south pins keep
# their shapes, and the east pins move west with the edge.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
set shift [expr {round($cut_width * $units)}]

set channel [open $::env(BASE_DEF)]
set text    [read $channel]
close $channel
regexp {DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)} $text -> base_east
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins

set copied 0
foreach entry [split [string map {"\n    - " "\x01"} $pins] "\x01"] {
  if {![regexp {^(\S+) \+ NET .*\+ USE (\w+)} $entry -> name use] || $use ne "SIGNAL"} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+\+ PLACED \( (\S+) (\S+) \) N ;} $entry \
        -> layer x0 y0 x1 y1 x y]} {
    error "pin $name: no single placed shape in $::env(BASE_DEF)"
  }
  set dx    [expr {$x + $x1 >= $base_east ? -$shift : 0}]
  set bterm [$block findBTerm $name]
  set pin   [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0 + $dx}] [expr {$y + $y0}] [expr {$x + $x1 + $dx}] [expr {$y + $y1}]
  $pin setPlacementStatus PLACED
  incr copied
}
if {$copied != [llength [get_ports *]]} {
  error "copied $copied pins for [llength [get_ports *]] ports"
}

# Power grid
source $flow_dir/grid.tcl
global_connect

report_design_area

write_db $::env(RESULTS_DIR)/2_floorplan.odb
