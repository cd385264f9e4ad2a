# ----------------------------------------------------------------------------
# group_slack.tcl  Endpoints under the closure margin by path group
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
set flow_dir   $script_dir/../flow
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $::env(STAGE_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Ideal clocks before the tree, propagated after it
if {[llength [get_cells -quiet -filter "ref_name =~ BUFx24*"]] > 0} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} elseif {[info exists ::env(GLOBAL_ROUTED)]} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set margin 20.0
if {[info exists ::env(MARGIN)]} {
  set margin $::env(MARGIN)
}

# Path groups of a group file where one is given, else by the unit of the
# endpoint with macro inputs and ports apart
set plan_groups {}
if {[info exists ::env(GROUP_FILE)]} {
  source $::env(GROUP_FILE)
}

proc group_of {name} {
  foreach {group patterns} $::plan_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  if {[string first / $name] < 0} {
    regsub {\[.*$} $name {} port
    regsub {_[a-z]+$} $port {} prefix
    return "port $prefix"
  }
  set unit [lindex [split $name ./] 0]
  if {[regexp {u_macro/} $name] || [regexp {u_ram/} $name]} {
    return "$unit macro inputs"
  }
  return $unit
}

set clock_gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set macro_inputs [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input && name != clk"]
set ends [concat [all_registers -data_pins] [all_outputs] $clock_gate_enables $macro_inputs]

set counts [dict create]
foreach pin $ends {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    continue
  }
  set name  [get_full_name $pin]
  set group [group_of $name]
  if {![dict exists $counts $group]} {
    dict set counts $group [list 0 0 0 1e9 ""]
  }
  lassign [dict get $counts $group] total under missed worst worst_end
  incr total
  if {$slack < $margin} {
    incr under
  }
  if {$slack < 0} {
    incr missed
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_end $name
  }
  dict set counts $group [list $total $under $missed $worst $worst_end]
}

set channel [open $::env(REPORT) w]
puts $channel [format "%-32s %6s %6s %6s %9s  %s" group ends "<$margin" "<0" worst "worst end"]
foreach group [lsort [dict keys $counts]] {
  lassign [dict get $counts $group] total under missed worst worst_end
  puts $channel [format "%-32s %6d %6d %6d %9.1f  %s" $group $total $under $missed $worst $worst_end]
}
close $channel
