# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, then setup repair at both corners
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/4_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The clock gates, RVT as the wrapper instantiates them, become SLVT. With
# the RVT gates the registers behind them came 342 ps after the clock
# port at the slow corner on the routed layout, 8 ps inside the 350 ps
# limit, and the SLVT gates take about 40 ps off that.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
  }
}

# The tree's wires are estimated on M5, where the tree is routed, in place
# of the platform's value for the lowest layers
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The builder would put the ten macros on a tree of their own and clock them
# early. Each macro's clock pin leaves the clock net while the tree is built,
# and a stand-in register takes its place just outside the macro beside the
# pin, so that the tree reaches every macro's pin and is balanced for it.
# Before this, in r10, each macro hung on the net above the ungated leaf
# buffer nearest its pin: the director's pins lie on the core's north edge,
# 64 to 67 um from any such leaf, and five macro buffers loaded one BUFx4
# net of 157 um, which made its two leaves and the five macros the latest
# sinks of the base's tree (337 to 348 ps at the slow corner).
set block       [ord::get_db_block]
set stand_in    [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set stand_gap   [ord::microns_to_dbu 1.0]
set core_box    [$block getCoreArea]
set macro_pins  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  $iterm disconnect

  # The stand-in stands off the nearest edge of the macro that faces the
  # core, level with the pin
  set pin_box [$iterm getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box     [$inst getBBox]
  set best    {}
  foreach spot [list \
      [list [expr {[$box xMin] - $stand_gap}] $pin_y] \
      [list [expr {[$box xMax] + $stand_gap}] $pin_y] \
      [list $pin_x [expr {[$box yMin] - $stand_gap}]] \
      [list $pin_x [expr {[$box yMax] + $stand_gap}]]] {
    lassign $spot x y
    if {$x < [$core_box xMin] || $x > [$core_box xMax] || $y < [$core_box yMin] || $y > [$core_box yMax]} {
      continue
    }
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $best] || $dist < [lindex $best 0]} {
      set best [list $dist $x $y]
    }
  }
  if {![llength $best]} {
    error "macro [$inst getName] has no edge that faces the core beside its clock pin"
  }
  lassign $best dist x y
  set sink [odb::dbInst_create $block $stand_in "clock_macro_stand_in_[llength $macro_pins]"]
  $sink setLocation $x $y
  $sink setPlacementStatus PLACED
  [$sink findITerm CLK] connect $net
  lappend macro_pins [list $iterm $sink]
}

# ----------------------------------------------------------------------------
# Bank fences
# ----------------------------------------------------------------------------

# The bank regions come down before the tree is built, since legalization
# keeps every cell outside a bank's group out of its region. The tree
# buffers of registers placed in a channel were pushed to the channel's end
# after the tree had been balanced for their places among the registers, and
# moving them back after the tree was built left the reduced outline's clk
# skew at 63 ps. The banks' cells are placed by now.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Skew aim in ps, with 30 of the specification's 80 ps left for routing.
# The tree is built of SLVT buffers, since LVT ones gave 392 ps of
# insertion against the 350 ps limit; they are 1,400 cells, under 3%.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_skew_aim    50

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_skew_aim

# Each macro takes a buffer of its own beside its clock pin, driven from the
# input of the leaf buffer that clocks its stand-in, so that it is clocked
# with that leaf's registers; then the stand-in goes, and a leaf buffer left
# with no sink goes too. Hung on the leaf net itself, four macros of 25 fF
# each slowed one leaf by 72 ps at the slow corner and 146 ps at the fast
# one, and the hold buffers that this called for at the macro inputs cost
# setup. On the base's placement estimate at the slow corner, BUFx12f put
# the latest macro 21 ps after the registers' mean, against 28 ps with
# BUFx8 and 23 ps with BUFx16f.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set index 0
foreach pair $macro_pins {
  lassign $pair iterm sink
  set inst   [$iterm getInst]
  set leaf   [[$sink findITerm CLK] getNet]
  set driver NULL
  foreach item [$leaf getITerms] {
    if {[$item isOutputSignal]} {
      set driver [$item getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "the stand-in of macro [$inst getName] has no tree buffer"
  }
  set source    [[$driver findITerm A] getNet]
  set leaf_name [$leaf getName]
  odb::dbInst_destroy $sink
  set others 0
  foreach item [$leaf getITerms] {
    if {![$item isOutputSignal]} {
      incr others
    }
  }
  if {$others == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
  }

  set pin_box [$iterm getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer  [odb::dbInst_create $block $macro_buffer "clock_macro_buffer_$index"]
  set net     [odb::dbNet_create $block "clock_macro_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "macro %s clock from %s, the leaf %s %s" [$inst getName] [$source getName] \
    $leaf_name [expr {$others ? "with $others more sinks" : "taken out"}]]
  incr index
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival once it is built, on
# the wires' estimate: the constraints are read once the wires are
# estimated, since they take the register nearest the mean as the ports'
# reference then
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# and once more for the ports' loads that the constraints set
estimate_parasitics -placement

# Setup margin in ps, for the routed wires to come. Hold waits for the
# routed estimate in the global routing stage.
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $flow_dir/checks.tcl

write_db      $::env(RESULTS_DIR)/5_cts.odb
write_def     $::env(RESULTS_DIR)/5_cts.def
write_verilog -remove_cells $tap_cell $::env(RESULTS_DIR)/5_cts.v

source $flow_dir/reports.tcl
