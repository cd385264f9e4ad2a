# ----------------------------------------------------------------------------
# hold_buffers.tcl  Hold buffers of a routed layout by class
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
set flow_dir   $script_dir/../flow
source $flow_dir/settings.tcl

proc stop {text} {
  puts "check failed: $text"
  puts "hold buffers: the count cannot run"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Fast libraries from the clock tree stage's corner file, which loads both
set channel [open $flow_dir/corners.tcl]
set command ""
foreach line [split [read $channel] "\n"] {
  if {$command ne "" || [string match "set fast_libs *" $line]} {
    append command $line "\n"
    if {[info complete $command]} {
      break
    }
  }
}
close $channel
eval $command
if {![info exists fast_libs]} {
  stop "flow/corners.tcl gives no fast libraries"
}

foreach name {DEF_FILE REPORT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set sdc_file $script_dir/../constraints/fdu_func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set libs [concat $fast_libs $macro_libs]
foreach file [concat $libs $tech_lef $cell_lefs $macro_lefs $::env(DEF_FILE) $sdc_file] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Hold buffers and the pins they pad
# ----------------------------------------------------------------------------

# Repair names its hold buffers and delay cells hold<n>, and the flow's
# padding of the macro inputs on their short branches macro_hold<n>. Each
# chain of them is followed forward to the pins that it drives, and back to
# the pin that drives it.
proc hold_buffer {inst} {
  expr {[regexp {^(macro_)?hold} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

# Net on the instance's output, or on its input
proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Sinks of a buffer chain: {instance pin} pairs, or {port name}
proc chain_sinks {inst} {
  set sinks {}
  set net [signal_net $inst 1]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[hold_buffer $load]} {
      lappend sinks {*}[chain_sinks $load]
    } else {
      lappend sinks [list $load [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list port [$bterm getName]]
  }
  return $sinks
}

# Source of a chain: the input port, or the driving instance
proc chain_source {inst} {
  while {1} {
    set net [signal_net $inst 0]
    if {$net eq "NULL"} {
      return NULL
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![hold_buffer $driver]} {
      return $driver
    }
    set inst $driver
  }
}

# Class of a padded pin
proc pin_class {load pin source} {
  if {$load eq "port"} {
    return "output ports"
  }
  set master [[$load getMaster] getName]
  if {[[$load getMaster] isBlock]} {
    regsub {_in(\[.*)?$} $pin {} name
    switch -glob $name {
      addr*   {set kind address}
      wd*     {set kind data}
      w_mask* {set kind mask}
      default {set kind enables}
    }
    return "$master $kind"
  }
  if {$pin eq "SI" && [string match SDFH* $master]} {
    return "shift paths"
  }
  if {$source eq "port"} {
    return "input ports"
  }
  return "other"
}

set classes {}
array set buffers   {}
array set endpoints {}
array set pins      {}
set hold_insts {}
set hold_area  0.0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  lappend hold_insts $inst
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set source [chain_source $inst]
  set sinks  [chain_sinks $inst]
  if {![llength $sinks]} {
    stop "hold buffer [$inst getName] drives nothing"
  }

  set names {}
  foreach sink $sinks {
    lassign $sink load pin
    if {$load eq "port"} {
      set name $pin
    } else {
      set name [$load getName]/$pin
    }
    if {[string match macro_hold* [$inst getName]]} {
      set pins($name) "SRAM short branches"
    } else {
      set pins($name) [pin_class $load $pin $source]
    }
    lappend names $name
  }
  set buffer_pins([$inst getName]) $names
}

# Every class is listed, padded or not
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set classes {}
foreach master [lsort -unique $masters] {
  foreach kind {address data mask enables} {
    lappend classes "$master $kind"
  }
}
lappend classes "SRAM short branches" "shift paths" "input ports" "output ports" other
foreach class $classes {
  set endpoints($class) {}
}
foreach {name class} [array get pins] {
  lappend endpoints($class) $name
}

# ----------------------------------------------------------------------------
# Slack before repair
# ----------------------------------------------------------------------------

# The hold buffers come out of this session's copy of the netlist, and each
# padded pin is timed at the fast corner on wires estimated from the
# placement, with the clock trees as routed.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set names [lmap inst $hold_insts {$inst getName}]
if {[llength $names]} {
  remove_buffers {*}$names
}
set left 0
foreach inst [$block getInsts] {
  if {[hold_buffer $inst]} {
    incr left
  }
}
estimate_parasitics -placement

proc pin_slack {name} {
  if {[string match */* $name]} {
    set object [get_pins -quiet $name]
  } else {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    return ""
  }
  set value [get_property $object slack_min]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

foreach name [array names pins] {
  set slack($name) [pin_slack $name]
}

# A buffer counts in the class of the pin that it pads with the least slack
foreach {name names} [array get buffer_pins] {
  set worst [lindex $names 0]
  foreach other $names {
    if {$slack($other) ne "" && ($slack($worst) eq "" || $slack($other) < $slack($worst))} {
      set worst $other
    }
  }
  set class $pins($worst)
  if {![info exists buffers($class)]} {
    set buffers($class) 0
  }
  incr buffers($class)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "layout    $::env(DEF_FILE)"
lappend lines "corner    fast, func mode, hold slack with the hold buffers taken out"
lappend lines [format "removed   %d of %d hold buffers, %.1f um2" [expr {[llength $hold_insts] - $left}] [llength $hold_insts] $hold_area]
lappend lines ""
# Padded endpoints by their slack before repair, in ps
set bands {0 5 10}
lappend lines [format "%-28s %8s %9s %8s %8s %8s %7s %7s %7s %7s" class buffers endpoints worst median untimed \
  "<0" "0-5" "5-10" ">=10"]
set total_buffers   0
set total_endpoints 0
set slacks {}
foreach class $classes {
  set values {}
  set untimed 0
  foreach name $endpoints($class) {
    set value $slack($name)
    if {$value eq ""} {
      incr untimed
    } else {
      lappend values $value
      lappend ::slacks [list $class $name $value]
    }
  }
  set values [lsort -real $values]
  set counts {0 0 0 0}
  foreach value $values {
    set band 0
    foreach bound $bands {
      if {$value >= $bound} {
        incr band
      }
    }
    lset counts $band [expr {[lindex $counts $band] + 1}]
  }
  if {[llength $values]} {
    set worst  [format %.1f [lindex $values 0]]
    set median [format %.1f [lindex $values [expr {[llength $values] / 2}]]]
  } else {
    set worst  -
    set median -
  }
  set count 0
  if {[info exists buffers($class)]} {
    set count $buffers($class)
  }
  incr total_buffers   $count
  incr total_endpoints [llength $endpoints($class)]
  lappend lines [format "%-28s %8d %9d %8s %8s %8d %7d %7d %7d %7d" $class $count [llength $endpoints($class)] $worst $median $untimed {*}$counts]
}
lappend lines [format "%-28s %8d %9d" total $total_buffers $total_endpoints]

# Every padded endpoint with its slack, when asked for
if {[info exists ::env(ENDPOINTS)]} {
  set channel [open $::env(ENDPOINTS) w]
  foreach item $::slacks {
    puts $channel [join $item "\t"]
  }
  close $channel
}

set channel [open $::env(REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
