# ----------------------------------------------------------------------------
# fixed_pins.tcl  Pins at the coordinates of a pin order file
# ----------------------------------------------------------------------------

# Each pin is a 24 x 84 nm shape centred on its base-outline coordinate,
# long across the edge as the pin placer draws it.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
set half_width  12
set half_length 42

set channel [open $::env(PIN_ORDER)]
set placed 0
foreach line [split [read $channel] "\n"] {
  if {[string match "#*" $line] || [llength $line] != 7} {
    continue
  }
  lassign $line edge index name layer_name x reduced_x y
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin order names $name, which is no port"
  }
  set layer [$tech findLayer $layer_name]
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [list $half_length $half_width] dx dy
  } else {
    lassign [list $half_width $half_length] dx dy
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {$x - $dx}] [expr {$y - $dy}] [expr {$x + $dx}] [expr {$y + $dy}]
  $pin setPlacementStatus PLACED
  incr placed
}
close $channel
if {$placed != [llength [get_ports *]]} {
  error "placed $placed pins for [llength [get_ports *]] ports"
}
