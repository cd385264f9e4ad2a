# ----------------------------------------------------------------------------
# eco_metal.tcl  Metal-only ECO: joins on placed spares
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set_thread_count 4

read_db $::env(START_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}
set block [ord::get_db_block]

# Start slack of every end, for the stage's report
set channel [open $::env(RESULTS_DIR)/7_eco_start_slack.txt w]
set clock_gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
foreach pin [concat [all_registers -data_pins] [all_outputs] $clock_gate_enables] {
  puts $channel [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $channel

# Estimates stand in for the start's wires once nets change
estimate_parasitics -placement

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
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc cells {} {
  set result [dict create]
  foreach inst [$::block getInsts] {
    dict set result [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $result
}

set start_cells [cells]
set start_connections [connections]

# ----------------------------------------------------------------------------
# Joins
# ----------------------------------------------------------------------------

source $::env(ECO_SCRIPT)

# Every cell of the start stays as it was, fill and taps too
set changed 0
set now_cells [cells]
dict for {name cell} $start_cells {
  if {![dict exists $now_cells $name]} {
    puts "eco: start cell $name removed"
    incr changed
  } elseif {[dict get $now_cells $name] ne $cell} {
    puts "eco: start cell $name changed from $cell to [dict get $now_cells $name]"
    incr changed
  }
}
dict for {name cell} $now_cells {
  if {![dict exists $start_cells $name]} {
    puts "eco: cell $name added"
    incr changed
  }
}
if {$changed > 0} {
  error "eco: $changed cells added, removed, moved or resized in a metal-only change"
}

# Nets whose pins changed lose their wires, but for those that only lost
# pins and run above M5, whose branches are cut back after the DEF is
# written
set channel [open $::env(ECO_PRUNE)]
set pruned [split [string trim [read $channel]]]
close $channel
set touched {}
dict for {name pins} [connections] {
  if {![dict exists $start_connections $name] || [dict get $start_connections $name] ne $pins} {
    lappend touched $name
  }
}
set channel [open $::env(RESULTS_DIR)/7_eco_touched.txt w]
foreach name [lsort $touched] {
  puts $channel $name
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne "" && $name ni $pruned} {
    odb::dbWire_destroy $wire
  }
}
close $channel
puts "eco: [llength $touched] nets touched"

write_def $::env(RESULTS_DIR)/7_eco_patched.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $::env(RESULTS_DIR)/7_eco_patched.v

# Paths through the spares on placement estimates, before routing
estimate_parasitics -placement
set used [open $::env(RESULTS_DIR)/7_eco_spares_used.txt]
set spares [split [string trim [read $used]] "\n"]
close $used
set channel [open $::env(REPORTS_DIR)/7_eco_paths_estimate.txt w]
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
    report_checks -through [get_pins $inst/*] -path_delay $delay -corner $corner \
      -fields {cap slew fanout} -digits 1 >> $::env(REPORTS_DIR)/7_eco_paths_estimate_full.txt
  }
}
close $channel
