# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, then setup and hold repair at both corners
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

# Tree buffers go into the bank channels whose registers they drive. The
# builder places a buffer at its loads, but legalization keeps every cell
# that is not in a bank's group out of the bank's region, so the buffers of
# registers placed in a channel end up stacked at the channel's north end.
# In the reduced outline bank 1's leaves drove their registers from there
# over up to 84 um, with 71 ps of clock slew at the typical corner (the limit
# is 60), and bank 2's clock gate drove 61 um to its tree. Each buffer whose
# loads all belong to one bank and lie on average inside its region, while
# the buffer lies outside, joins that bank's group at its loads' centre.
# Leaves move first, then the levels above them.
proc in_region {group x y} {
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set group  NULL
    set count  0
    set sum_x  0
    set sum_y  0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [[$iterm getInst] getGroup]
      if {$load eq "NULL" || ($group ne "NULL" && [$load getName] ne [$group getName])} {
        set group NULL
        break
      }
      set group $load
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$group eq "NULL" || $count == 0} {
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$inst getLocation] buffer_x buffer_y
    if {![in_region $group $x $y] || [in_region $group $buffer_x $buffer_y]} {
      continue
    }
    $group addInst $inst
    $inst setLocation $x $y
    puts [format "clock buffer %s into %s, %.1f um to its loads" [$inst getName] [$group getName] \
      [ord::dbu_to_microns [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]]]
    incr moved
  }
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

# Margins in ps, for the routed wires to come
set setup_margin 10
set hold_margin  5

repair_timing -setup -setup_margin $setup_margin

# Scan enable is free during hold repair, so that the shift paths between
# neighbours in a chain are padded too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $flow_dir/checks.tcl

write_db      $::env(RESULTS_DIR)/5_cts.odb
write_def     $::env(RESULTS_DIR)/5_cts.def
write_verilog -remove_cells $tap_cell $::env(RESULTS_DIR)/5_cts.v

source $flow_dir/reports.tcl
