# ----------------------------------------------------------------------------
# floorplan_faults.tcl  Faults that the floorplan check must report
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# A director macro mirrored the wrong way
foreach inst [$block getInsts] {
  if {[regexp {u_director[./]u_table1[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}

# The last bank's R0 macro shifted 4 um east, widening its channel
foreach inst [$block getInsts] {
  if {[regexp {u_bank3[./]u_ram1[./]u_macro$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 4.0]}] $y
  }
}

# A backplane pin moved into the strip that the cut removes
set bterm [$block findBTerm {bp_tx_data[0]}]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set x   [expr {[$die xMax] - [ord::microns_to_dbu 20.0]}]
odb::dbBox_create $pin [$tech findLayer M5] $x [expr {[$die yMax] - 200}] [expr {$x + 24}] [$die yMax]
$pin setPlacementStatus PLACED

# A scan chain cut open at its hundredth scan flip-flop in the database
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
[[lindex $flops 99] findITerm SI] disconnect

# Every third LVT cell swapped for its SLVT twin, which takes SLVT over its
# share of the cells
set lvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regsub {_L$} [$master getName] _SL twin]} {
    continue
  }
  if {[incr lvt] % 3 == 0} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
}
