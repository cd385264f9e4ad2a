# ----------------------------------------------------------------------------
# logic_eco.tcl  Stale and moved verdict bits as added gates
# ----------------------------------------------------------------------------

# Only register names survive synthesis, so each tap is found from a
# register. hit_any, reply_valid and the hit entry's moved flag have no named
# net and are built again from the registers that they read.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Registers by RTL name, without the kind of flip-flop that synthesis
# appends, as in u_decide.last_matches$_DFF_P_. Repair names its tie cells
# after a register with a number added, as in $_DFF_P__7076.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.+)\$_[A-Z]+(_[A-Z0-9]+)*_$} $name -> register_name]} {
    dict set registers $register_name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "logic ECO: register $name is not in the design"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "logic ECO: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "logic ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# The flip-flops have QN only: the net holds the register's complement
proc register_inverse {name} {
  return [pin_net [register $name] QN]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "logic ECO: net [$net getName] has no driving cell"
}

proc buffer_cell {iterm} {
  return [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# New cell at NEAR, output Y on a net of its name with _y added, since a
# netlist can't give a cell and a wire one name
proc add_cell {name master_name near connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "logic ECO: cell $master_name is not in the libraries"
  }
  if {[$::block findInst $name] ne "NULL" || [$::block findNet ${name}_y] ne "NULL"} {
    error "logic ECO: $name is in the design already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $::block ${name}_y]
  [$inst findITerm Y] connect $output
  lappend ::added "$name [$master getName]"
  return $output
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "logic ECO: [$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::reconnected "[$inst getName]/$pin [$net getName]"
}

set added       {}
set reconnected {}
set slots       {0 1 2 3 4 5 6}
set and2  AND2x2_ASAP7_75t_L
set and4  AND4x1_ASAP7_75t_L
set ao21  AO21x1_ASAP7_75t_L
set ao22  AO22x1_ASAP7_75t_L
set ao31  AO31x2_ASAP7_75t_L
set inv   INVx1_ASAP7_75t_L
set nand2 NAND2x1_ASAP7_75t_L
set nor2  NOR2x1_ASAP7_75t_L
set nor3  NOR3x1_ASAP7_75t_L
set xor2  XOR2x1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Queue input of bit 60: ~reply_valid & hit_member
set hit_slot   [register u_verdict_queue.g_slot\[0\].data\[60\]]
set verdict_hit [pin_net $hit_slot D]

# Queue input of bit 53, reply_valid & reply_data[53], at the top of the
# repair buffers and inverters that take it to the slots and to the output
# register's bypass leg
set moved_slot  [register u_verdict_queue.g_slot\[0\].data\[53\]]
set reply_moved [pin_net $moved_slot D]
set source [driver $reply_moved]
while {[buffer_cell $source]} {
  set reply_moved [pin_net [$source getInst] A]
  set source [driver $reply_moved]
}

# Nets of that tree that feed logic, each with its polarity
proc leg_nets {net inverted} {
  set result {}
  set feeds_logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_cell $iterm]} {
      set flip [string match INV* [[$inst getMaster] getName]]
      lappend result {*}[leg_nets [pin_net $inst Y] [expr {$inverted ^ $flip}]]
    } else {
      set feeds_logic 1
    }
  }
  if {$feeds_logic} {
    lappend result [list $net $inverted]
  }
  return $result
}
set reply_legs [leg_nets $reply_moved 0]

# Output register of bit 59: its data pin holds from_slots & head_data[59]
set stale_output [register u_verdict_queue.verdict_data\[59\]]
set stale_head   [pin_net $stale_output D]

# verdict_ready after its port buffer, since logic must not load a port.
# The netlist before placement has no port buffers yet.
set port [$block findBTerm verdict_ready]
if {$port eq "NULL"} {
  error "logic ECO: port verdict_ready is not in the design"
}
set verdict_ready [$port getNet]
foreach iterm [$verdict_ready getITerms] {
  set cell [[[$iterm getInst] getMaster] getName]
  if {[string match BUF* $cell] && ![$iterm isOutputSignal]} {
    set verdict_ready [pin_net [$iterm getInst] Y]
    break
  }
}

# ----------------------------------------------------------------------------
# reply_valid
# ----------------------------------------------------------------------------

# reply_valid = config_waiting ? cfg_done : p6_config & ~director_operation,
# where director_operation is opcode 1, 2 or 7
set near [register u_config.config_waiting]
set opcode_odd  [add_cell eco_opcode_odd $xor2 $near [list \
  A [register_inverse u_config.opcode\[1\]] B [register_inverse u_config.opcode\[0\]]]]
set opcode_low_ones [add_cell eco_opcode_low_ones $nor3 $near [list \
  A [register_inverse u_config.opcode\[2\]] B [register_inverse u_config.opcode\[1\]] \
  C [register_inverse u_config.opcode\[0\]]]]
set director_code [add_cell eco_director_code $ao21 $near [list \
  A1 [register_inverse u_config.opcode\[2\]] A2 $opcode_odd B $opcode_low_ones]]
set lookup_reply_inverse [add_cell eco_lookup_reply_inverse $ao21 $near [list \
  A1 [register_inverse u_config.opcode\[3\]] A2 $director_code \
  B [register_inverse u_decide.p6_config]]]
set config_waiting [add_cell eco_config_waiting $inv $near [list \
  A [register_inverse u_config.config_waiting]]]
set reply_inverse [add_cell eco_reply_inverse $ao22 $near [list \
  A1 $config_waiting A2 [register_inverse u_director.cfg_done] \
  B1 [register_inverse u_config.config_waiting] B2 $lookup_reply_inverse]]
set reply_valid [add_cell eco_reply_valid $inv $near [list A $reply_inverse]]

# ----------------------------------------------------------------------------
# Hit and moved flag of each way
# ----------------------------------------------------------------------------

# hit[w]   = override[w] ? last_matches : |bank_hit[*][w]
# moved[w] = override[w] ? last_entry.moved : |bank_entry[*][w].moved
# Both built inverted, from the registers' QN
set near [register u_decide.last_matches]
foreach way {0 1 2 3} {
  set override_inverse [register_inverse u_decide.override\[$way\]]
  set override [add_cell eco_override$way $inv $near [list A $override_inverse]]

  set bank_hits {}
  set bank_moved {}
  set entry_bit [expr {$way * 64 + 53}]
  foreach bank {0 1 2 3} pin {A B C D} {
    lappend bank_hits  $pin [register_inverse u_bank$bank.set_hit\[$way\]]
    lappend bank_moved $pin [register_inverse u_bank$bank.set_entry\[$entry_bit\]]
  }
  set bank_miss [add_cell eco_bank_miss$way $and4 $near $bank_hits]
  set bank_unmoved [add_cell eco_bank_unmoved$way $and4 $near $bank_moved]

  set miss($way) [add_cell eco_miss$way $ao22 $near [list \
    A1 $override A2 [register_inverse u_decide.last_matches] \
    B1 $override_inverse B2 $bank_miss]]
  set unmoved($way) [add_cell eco_unmoved$way $ao22 $near [list \
    A1 $override A2 [register_inverse u_decide.last_entry\[53\]] \
    B1 $override_inverse B2 $bank_unmoved]]
}

# ----------------------------------------------------------------------------
# Bit 59: stale = ~reply_valid & hit_any & ~hit_member
# ----------------------------------------------------------------------------

# Same as ~reply_valid & hit_any & ~verdict_hit
set near $hit_slot
set no_hit [add_cell eco_no_hit $and4 $near [list \
  A $miss(0) B $miss(1) C $miss(2) D $miss(3)]]
set verdict_stale [add_cell eco_verdict_stale $nor3 $near [list \
  A $reply_valid B $no_hit C $verdict_hit]]

foreach slot $slots {
  reconnect [register u_verdict_queue.g_slot\[$slot\].data\[59\]] D $verdict_stale
}

# Bypass leg: ~from_slots = verdict_valid & ~verdict_ready | stored == 0
set near $stale_output
set output_held [add_cell eco_output_held $nor2 $near [list \
  A [register_inverse u_verdict_queue.verdict_valid] B $verdict_ready]]
set slots_skipped [add_cell eco_slots_skipped $ao31 $near [list \
  A1 [register_inverse u_verdict_queue.stored\[0\]] \
  A2 [register_inverse u_verdict_queue.stored\[1\]] \
  A3 [register_inverse u_verdict_queue.stored\[2\]] B $output_held]]
set stale_next [add_cell eco_stale_next $ao21 $near [list \
  A1 $slots_skipped A2 $verdict_stale B $stale_head]]
reconnect $stale_output D $stale_next

# ----------------------------------------------------------------------------
# Bit 53: reply_valid ? reply_data[53] : hit_member & hit_entry.moved
# ----------------------------------------------------------------------------

# hit_entry.moved is the moved flag of the first way that hits. Where no
# way hits, hit_member is 0 and the flag does not count.
set near [$source getInst]
set chain $unmoved(3)
foreach way {2 1 0} {
  set hit [add_cell eco_hit$way $inv $near [list A $miss($way)]]
  set chain [add_cell eco_first_unmoved$way $ao22 $near [list \
    A1 $hit A2 $unmoved($way) B1 $miss($way) B2 $chain]]
}
set hit_moved [add_cell eco_hit_moved $inv $near [list A $chain]]

# verdict_hit & hit_entry.moved joins the reply leg next to the loads, on
# each net of its tree that feeds logic: ORed where the net holds the bit,
# ANDed with the complement where it holds the inverse. The hit is taken
# at the slots' input, as late as it is there.
set moved_inverse ""
set leg 0
set moved_slots 0
foreach item $reply_legs {
  lassign $item net inverted
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [buffer_cell $iterm]} {
      continue
    }
    set load [string map {\\ {}} [[$iterm getInst] getName]]
    if {![string match u_verdict_queue.* $load]} {
      error "logic ECO: the bit 53 input [$reply_moved getName] reaches $load outside the verdict queue"
    }
    if {[string match {u_verdict_queue.g_slot*data\[53\]$*} $load]} {
      incr moved_slots
    }
    lappend loads $iterm
  }
  set near [[lindex $loads 0] getInst]
  if {$inverted && $moved_inverse eq ""} {
    set moved_inverse [add_cell eco_moved_inverse $nand2 $hit_slot [list \
      A $verdict_hit B $hit_moved]]
  }
  if {$inverted} {
    set output [add_cell eco_verdict_unmoved$leg $and2 $near [list A $net B $moved_inverse]]
  } else {
    set output [add_cell eco_verdict_moved$leg $ao21 $near [list \
      A1 $verdict_hit A2 $hit_moved B $net]]
  }
  foreach iterm $loads {
    reconnect [$iterm getInst] [[$iterm getMTerm] getName] $output
  }
  incr leg
}
if {$moved_slots != [llength $slots]} {
  error "logic ECO: the bit 53 input reaches $moved_slots of [llength $slots] slots"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts "logic ECO: bit 60 input [$verdict_hit getName], bit 53 reply leg [$reply_moved getName]\
  (driven by [[$source getInst] getName], [llength $reply_legs] nets to logic),\
  bit 59 head [$stale_head getName]"
puts "logic ECO: [llength $added] cells added"
foreach line $added {
  puts "  added $line"
}
puts "logic ECO: [llength $reconnected] pins reconnected"
foreach line $reconnected {
  puts "  reconnected $line"
}
