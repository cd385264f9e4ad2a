# ----------------------------------------------------------------------------
# eco_load.tcl  Metal-only ECO: spliced layout, extraction and paths
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set_thread_count 4

# The spliced DEF holds the start's cells and wires and the routed nets of
# the change, so it is the whole layout
read_def $::env(RESULTS_DIR)/7_eco.def
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# A database read from DEF has neither the supply rules nor the routing
# layers of the flow's stages, which the finish stage uses
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_routing_layers -signal $signal_layers -clock $clock_layers

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/7_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/7_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/7_eco.spef

# ----------------------------------------------------------------------------
# Worst slack by group, start and change
# ----------------------------------------------------------------------------

set groups {
  "every end" {*}
}
if {[info exists ::env(ECO_GROUPS)]} {
  source $::env(ECO_GROUPS)
}
set start_slack [dict create]
set channel [open $::env(RESULTS_DIR)/7_eco_start_slack.txt]
while {[gets $channel line] >= 0} {
  dict set start_slack [lindex $line 0] [lrange $line 1 2]
}
close $channel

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

# ----------------------------------------------------------------------------
# Paths of the change
# ----------------------------------------------------------------------------

# Worst setup path at the slow corner and hold path at the fast corner
# through each spare that the change uses
set channel [open $::env(REPORTS_DIR)/7_eco_paths.txt w]
set used [open $::env(RESULTS_DIR)/7_eco_spares_used.txt]
set spares [split [string trim [read $used]] "\n"]
close $used
foreach inst $spares {
  foreach {corner delay} {slow max fast min} {
    set paths [find_timing_paths -through [get_pins $inst/*] -path_delay $delay -corner $corner]
    if {[llength $paths] == 0} {
      puts $channel [format "%-24s %-4s no path" $inst $corner]
      continue
    }
    set path [lindex $paths 0]
    puts $channel [format "%-24s %-4s %8.1f ps  %s -> %s" $inst $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $channel

check_placement -verbose
write_db $::env(RESULTS_DIR)/7_eco.odb
