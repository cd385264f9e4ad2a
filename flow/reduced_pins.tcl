# ----------------------------------------------------------------------------
# reduced_pins.tcl  Base layout's pins, east pins moved with the edge
# ----------------------------------------------------------------------------

# West, north and south pins keep their shapes, and the east pins move
# west with the edge.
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
