# ----------------------------------------------------------------------------
# reduced_faults.tcl  Pin faults that the reduced outline's check must report
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc move_pin {name dx dy} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set shape [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}$shape
  $pin setPlacementStatus PLACED
}

# A north pin one M5 track east of its base place
move_pin {bp_rx_data[5]} [ord::microns_to_dbu 0.144] 0

# Two east pins that trade places, out of the base's order
set first  [[$block findBTerm {verdict_data[0]}] getBBox]
set second [[$block findBTerm {verdict_data[1]}] getBBox]
set step   [expr {[$second yMin] - [$first yMin]}]
move_pin {verdict_data[0]} 0 $step
move_pin {verdict_data[1]} 0 [expr {-$step}]
