# ----------------------------------------------------------------------------
# checks.tcl  Constraints, macros and supplies of a stage's result
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set faults {}

# Constraints: every endpoint timed, every port with a delay
set report $::env(REPORTS_DIR)/$::env(STAGE)_check_setup.txt
check_setup -verbose > $report
set channel [open $report]
set text    [string trim [read $channel]]
close $channel

# Behind the clock tree, the input delays count from a reference pin, and
# the timer then lists an input port that drives nothing as an unconstrained
# endpoint. The unread message bits are such ports, and are left out here.

# Spare flip-flops have their clock pins on their cluster's tie-low cell,
# so the timer lists them as unclocked. Any other unclocked pin stays.
proc spare_clock {name} {
  if {![regexp {^(spare_c\d+_sdfh_\d+)/CLK$} $name -> instance]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "TIELOx1_ASAP7_75t_L"} {
      return 1
    }
  }
  return 0
}

set left {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]
      || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $name]
      || [string match {\[WARNING STA-9764\]*} $name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
    continue
  }
  if {[spare_clock $name]} {
    continue
  }
  lappend left $line
}
if {[llength $left]} {
  lappend faults "timing constraints incomplete at [string trim [lindex $left 0]] (see $report)"
}

# Macros: placed and fixed, inside the core, R0 or MY, apart
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 10} {
  lappend faults "[llength $macros] macros, not 10"
}

# Supplies: every supply pin on its net, each net's grid in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend faults "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply $net: $message"
  }
}

foreach fault $faults {
  puts "check failed: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] checks failed"
}
puts "checks passed: constraints, [llength $macros] macros, supplies"
