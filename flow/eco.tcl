# ----------------------------------------------------------------------------
# eco.tcl  Functional ECO on a routed layout
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set_thread_count 4

read_db $::env(START_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Slack of every end at the start, on the start's extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}
set start_slack [dict create]
set clock_gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set macro_inputs [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input && name != clk"]
foreach pin [concat [all_registers -data_pins] [all_outputs] $clock_gate_enables $macro_inputs] {
  dict set start_slack [get_full_name $pin] \
    [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Estimates stand in for the start's wires until the ECO is extracted
estimate_parasitics -placement

set block [ord::get_db_block]
set eco_hold_margin  10
set eco_setup_margin 20
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set fill_pattern {^(FILLER|DECAP)}
set tap_buffer   BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

proc connections {} {
  set result [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_connections [connections]
set settled $start_cells

# Fill comes out for the whole ECO and goes back where no new cell stands
set start_fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $fill_pattern [$master getName]]} {
    lappend start_fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $start_fill] fill cells taken out"

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------

proc new_cells {} {
  set result {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      lappend result $inst
    }
  }
  return $result
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell of the logic change goes to the middle of the pins that
# its nets reach, a few rounds over, since new cells also drive each other.
# Tap and repair buffers keep the places that they were given. Cells placed
# before, start cells first, are locked while the new ones take the nearest
# free sites, unless repair gave them another size.
proc place_new_cells {spread} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::settled [$inst getName]]} {
      lappend cells $inst
    }
  }
  for {set round 0} {$spread && $round < 4} {incr round} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lassign [center [$other getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count > 0} {
        set master [$inst getMaster]
        $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
          [expr {$sum_y / $count - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
      }
    }
  }

  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::settled $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $::settled $name] 1] eq [[$inst getMaster] getName]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$::block getInsts] {
    dict set ::settled [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_connect
  return [llength $cells]
}

# Nets whose pins changed since the start lose their wires and are routed
# again, with the nets that new cells drive
proc touched_nets {} {
  set now [connections]
  set result {}
  dict for {name pins} $now {
    if {![dict exists $::start_connections $name] || [dict get $::start_connections $name] ne $pins} {
      lappend result [$::block findNet $name]
    }
  }
  return $result
}

# A start net that new cells tap far from its driver gets a buffer of its
# own beside the driver for them, so that the start's paths on it see one
# more input pin and not the new wire
set tap_distance 15.0

proc buffer_taps {} {
  set count 0
  foreach net [touched_nets] {
    if {![dict exists $::start_connections [$net getName]]} {
      continue
    }
    set driver ""
    set new_loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {![dict exists $::start_cells [$inst getName]]} {
        lappend new_loads $iterm
      }
    }
    if {$driver eq "" || ![dict exists $::start_cells [$driver getName]] || [llength $new_loads] == 0} {
      continue
    }
    lassign [center $driver] driver_x driver_y
    set distance 0
    set pins {}
    foreach iterm $new_loads {
      lassign [center [$iterm getInst]] x y
      set distance [expr {max($distance, abs($x - $driver_x) + abs($y - $driver_y))}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set units [[$::block getTech] getDbUnitsPerMicron]
    if {$distance > $::tap_distance * $units} {
      insert_buffer -buffer_cell $::tap_buffer -load_pins $pins \
        -location [list [expr {double($driver_x) / $units}] [expr {double($driver_y) / $units}]] \
        -buffer_name eco_tap -net_name eco_tap_net
      incr count
    }
  }
  return $count
}

proc route_touched {nets round} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -guide_file $::env(RESULTS_DIR)/7_eco_$round.guide
  detailed_route \
    -output_drc           $::env(REPORTS_DIR)/7_eco_${round}_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    $::top_signal_layer \
    -droute_end_iter      64 \
    -verbose              1
}

proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/7_eco.spef
  read_spef -corner slow $::env(RESULTS_DIR)/7_eco.spef
  read_spef -corner fast $::env(RESULTS_DIR)/7_eco.spef
}

# ----------------------------------------------------------------------------
# Logic change, placement and routing
# ----------------------------------------------------------------------------

# A change that places its own cells sets eco_placed, and they are only
# legalized
global_route -start_incremental
source $::env(ECO_SCRIPT)
puts "eco: [place_new_cells [expr {![info exists eco_placed]}]] new cells placed"
puts "eco: [buffer_taps] taps buffered beside their drivers"
puts "eco: [place_new_cells 0] tap buffers placed"
set touched [touched_nets]
puts "eco: [llength $touched] nets touched"
route_touched $touched 1

define_process_corner -ext_model_index 0 X
extract

# ----------------------------------------------------------------------------
# Touched paths
# ----------------------------------------------------------------------------

# The ends of every path through a touched net
set drivers {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [get_ports [$bterm getName]]
    }
  }
}
set endpoints [get_fanout -from $drivers -endpoints_only -flat]
set channel [open $::env(RESULTS_DIR)/eco_endpoints.txt w]
foreach pin $endpoints {
  puts $channel [get_full_name $pin]
}
close $channel
puts "eco: [llength $endpoints] ends of touched paths"

# An end is repaired where the ECO took slack from it and left it under its
# margin. Ends that stood under a margin at the start and lost nothing are
# the start's, and repair leaves them.
proc missed {endpoints} {
  set result {}
  set worst_setup 1e9
  set worst_hold  1e9
  foreach pin $endpoints {
    set name  [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      puts "eco: $name has no slack, no clock reaches it"
      continue
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
    lassign {1e9 1e9} start_setup start_hold
    if {[dict exists $::start_slack $name]} {
      lassign [dict get $::start_slack $name] start_setup start_hold
    }
    set setup_lost [expr {$setup < $::eco_setup_margin && $setup < $start_setup - 0.5}]
    set hold_lost  [expr {$hold < $::eco_hold_margin && $hold < $start_hold - 0.5}]
    if {$setup_lost || $hold_lost} {
      lappend result $pin
      puts [format "eco: %s setup %.1f ps (start %.1f), hold %.1f ps (start %.1f)" \
        $name $setup $start_setup $hold $start_hold]
    }
  }
  puts [format "eco: touched paths' worst setup slack %.1f ps, hold slack %.1f ps" $worst_setup $worst_hold]
  return $result
}

# Repair only where a touched path misses its margin. Start cells are left
# as they are, so only new cells are sized, and buffers go only on the
# nets of the touched paths' cones. The clock tree stays.
set missed [missed $endpoints]
puts "eco: [llength $missed] ends of touched paths under their margins, with slack lost"
if {[llength $missed] > 0} {
  set cone_nets [dict create]
  foreach inst [get_fanin -to $missed -flat -only_cells] {
    if {[get_full_name $inst] eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set cone_nets [get_full_name $net] 1
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $cone_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      lappend held_nets [$net getName]
    }
  }
  set held_cells {}
  foreach name [dict keys $start_cells] {
    if {[$block findInst $name] ne "NULL"} {
      lappend held_cells $name
    }
  }
  set_dont_touch [get_nets $held_nets]
  set_dont_touch [get_cells $held_cells]

  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $hold_cells
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_cell_moves
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  set_dont_use $hold_cells
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_touch [get_nets $held_nets]
  unset_dont_touch [get_cells $held_cells]

  puts "eco: [place_new_cells 0] new cells placed after repair"
  set touched [touched_nets]
  puts "eco: [llength $touched] nets touched after repair"
  route_touched $touched 2
  extract
  puts "eco: [llength [missed $endpoints]] ends of touched paths under their margins, with slack lost, after repair"
}

# ----------------------------------------------------------------------------
# Fill back and summary
# ----------------------------------------------------------------------------

set new_boxes {}
foreach inst [new_cells] {
  lappend new_boxes [$inst getBBox]
}
set restored 0
foreach cell $start_fill {
  lassign $cell name master location orient
  lassign $location x y
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
set fillers {}
foreach flavor {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
# Fill of each ECO has a prefix of its own, since the names of filler cells
# repeat with their row and site
filler_placement -prefix ECO_FILL_[string map {. _ - _} $::env(ECO_NAME)]_ $fillers
global_connect
puts "eco: [llength $start_fill] fill cells taken out, $restored put back where they stood"

set moved 0
set resized 0
set removed 0
dict for {name cell} $start_cells {
  lassign $cell location master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![regexp $fill_pattern $master]} {
      incr removed
    }
  } else {
    if {[$inst getLocation] ne $location} {
      incr moved
      puts "eco: start cell $name moved"
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      puts "eco: start cell $name resized from $master to [[$inst getMaster] getName]"
    }
  }
}
set channel [open $::env(REPORTS_DIR)/7_eco_cells.txt w]
foreach inst [new_cells] {
  if {![string match ECO_FILL_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $channel [format "%-36s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
close $channel
puts "eco: start cells moved $moved, resized $resized, removed $removed"

# Worst slack of every end and of the change's own groups of ends, at the
# start and now, on the extracted wires of each
set groups {
  "every end" {*}
}
if {[info exists ::env(ECO_GROUPS)]} {
  source $::env(ECO_GROUPS)
}
set channel [open $::env(REPORTS_DIR)/7_eco_timing.txt w]
puts $channel [format "%-38s %5s %9s %9s %9s %9s" group ends "setup" "setup" "hold" "hold"]
puts $channel [format "%-38s %5s %9s %9s %9s %9s" "" "" start eco start eco]
foreach {group patterns} $groups {
  set worst [dict create start_setup 1e9 eco_setup 1e9 start_hold 1e9 eco_hold 1e9]
  set count 0
  dict for {name slack} $start_slack {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    lassign $slack start_setup start_hold
    set eco_setup [get_property $pin slack_max]
    set eco_hold  [get_property $pin slack_min]
    if {![string is double -strict $start_setup] || ![string is double -strict $start_hold]
        || ![string is double -strict $eco_setup] || ![string is double -strict $eco_hold]} {
      continue
    }
    dict set worst start_setup [expr {min([dict get $worst start_setup], $start_setup)}]
    dict set worst start_hold  [expr {min([dict get $worst start_hold], $start_hold)}]
    dict set worst eco_setup   [expr {min([dict get $worst eco_setup], $eco_setup)}]
    dict set worst eco_hold    [expr {min([dict get $worst eco_hold], $eco_hold)}]
    incr count
  }
  puts $channel [format "%-38s %5d %9.1f %9.1f %9.1f %9.1f" $group $count \
    [dict get $worst start_setup] [dict get $worst eco_setup] [dict get $worst start_hold] [dict get $worst eco_hold]]
}
close $channel
check_placement -verbose

write_db $::env(RESULTS_DIR)/7_eco.odb
