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
# early. They leave the clock net while the tree is built, and each joins
# the leaf net of the nearest tree buffer afterwards.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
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

# Leaf nets of the ungated tree: clock nets driven by a tree buffer that
# reach a register, and trace back to the clock port through buffers alone
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ungated {net port} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
}

proc leaf_drivers {port} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0 && [ungated $net $port]} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# Each macro gets a buffer of its own beside its clock pin, driven from the
# input of the nearest leaf buffer, so that it is clocked with the leaf's
# registers. Hung on the leaf net itself, four macros of 25 fF each slowed
# one leaf by 72 ps at the slow corner and 146 ps at the fast one, and the
# hold buffers that this called for at the macro inputs cost setup.
set leaves [leaf_drivers clk]
set index  0
foreach pair $macro_pins {
  lassign $pair iterm root
  set inst    [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best      NULL
  set best_dist 1e30
  foreach driver $leaves {
    lassign [[$driver getInst] getLocation] x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$dist < $best_dist} {
      set best      $driver
      set best_dist $dist
    }
  }
  set leaf   [$best getInst]
  set source [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clock_macro_buffer_$index"]
  set net    [odb::dbNet_create $block "clock_macro_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "macro %s clock from %s, beside %s %.1f um away" [$inst getName] [$source getName] [$leaf getName] [ord::dbu_to_microns $best_dist]]
  incr index
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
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
