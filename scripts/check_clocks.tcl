# ----------------------------------------------------------------------------
# check_clocks.tcl  Insertion delay and skew of the clock trees
# ----------------------------------------------------------------------------

# Each corner runs in a session of its own, because with both corners loaded
# the timer mixes their clock latencies.
if {![info exists ::env(CORNER)]} {
  set failed {}
  foreach corner {slow fast} {
    set ::env(CORNER) $corner
    flush stdout
    if {[catch {exec openroad -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed] == 1} {
    puts "clocks: FAIL at the $failed corner"
    exit 1
  } elseif {[llength $failed]} {
    puts "clocks: FAIL at the [join $failed { and }] corners"
    exit 1
  }
  puts "clocks: PASS"
  exit 0
}

set script_dir [file dirname [info script]]
set flow_dir   $script_dir/../flow
source $flow_dir/settings.tcl
source $script_dir/spare_flops.tcl
set corner $::env(CORNER)

set faults  {}
set figures {}
proc fault {text} {
  lappend ::faults $text
}
proc stop {text} {
  puts "check failed: $text"
  puts "clocks $::corner: the check cannot run"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The clock tree stage's corner file also loads both corners, so only its
# list of fast libraries is taken from it
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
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
  set libs $fast_libs
} else {
  stop "corner '$corner' is neither slow nor fast"
}

# The macros' one typical view serves both corners
set libs [concat $libs $macro_libs]

if {![info exists ::env(DEF_FILE)]} {
  stop "DEF_FILE is not set"
}
set sdc_file $script_dir/../constraints/fdu_func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
foreach file [concat $libs $tech_lef $cell_lefs $macro_lefs $::env(DEF_FILE) $sdc_file] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# Parasitics from the sign-off's extraction when SPEF_DIR is set, else
# estimated from the placement
set spef_names [dict create slow SS fast FF]
if {[info exists ::env(SPEF_NAMES)]} {
  set spef_names $::env(SPEF_NAMES)
}
set spef_file ""
if {[info exists ::env(SPEF_DIR)]} {
  if {![dict exists $spef_names $corner]} {
    stop "SPEF_NAMES gives no file for the $corner corner"
  }
  set spef_file $::env(SPEF_DIR)/[dict get $spef_names $corner].spef
  if {![file readable $spef_file]} {
    stop "$spef_file is missing"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
if {[info exists ::env(FAULTS)]} {
  source $::env(FAULTS)
}

if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  stop "the libraries' time unit is not 1 ps"
}

# Port budgets count from the tree's mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The limits count without derates
unset_timing_derate

if {$spef_file ne ""} {
  read_spef $spef_file
  lappend figures "parasitics       $spef_file"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  lappend figures "parasitics       estimated from the placement, so every figure is an estimate"
}

# Every net of the clock network carries parasitics. Unread input ports
# and unloaded outputs have none, and are no concern here.
set clock_ports {}
foreach item [all_clocks] {
  foreach source [get_property $item sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$name in $clock_ports || ([llength $pin] && [sta::is_clock $pin])} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fault "[llength $bare] clock nets have no parasitics, first the one driven by [lindex $bare 0]"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Early arrivals lie a few ps under the late ones even without derates,
# because the libraries give pin capacitances as ranges. Every pin is taken
# at its late arrival of the clock's rising edge.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fault "[get_full_name $pin] has the arrival '$value'"
    return ""
  }
  return $value
}

# The sinks of a clock are the clock pins of its flip-flops (SDFH and DFF)
# and of the SRAMs that it clocks. The specification's insertion delay and
# skew hold for every sink. A clock gate is no sink: its clock pin is a node
# inside the tree, ahead of the gate's own delay and the branch behind it,
# and the registers behind it count as sinks. The gate's own enable check is
# the gating check of the sign-off's slack.
proc register {pin} {
  set master [get_property [$pin instance] ref_name]
  expr {[string match SDFH* $master] || [string match DFF* $master]}
}

# Spare flip-flops are clocked by no tree, as their clock pins are tied low
set registers 0
set spare_registers 0
set macros    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[spare_flop $inst]} {
    incr spare_registers
  } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    incr registers
  } elseif {[$master isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 10} {
  fault "found [llength $macros] macros, not 10"
}

# Each macro's clock pin, with the clocks that reach it
set macro_clocks [dict create]
foreach name $macros {
  set pin [get_pins -quiet $name/clk]
  if {![llength $pin]} {
    fault "macro $name has no clk pin"
    continue
  }
  set clocks [lsort [lmap item [get_property $pin clocks] {get_name $item}]]
  if {![llength $clocks]} {
    fault "macro $name is clocked by no clock"
  }
  foreach clock $clocks {
    dict lappend macro_clocks $clock [list $name $pin]
  }
}

# {latest earliest skew mean latest_sink earliest_sink} of {time sink} pairs
proc window {arrivals} {
  set times    [lmap pair $arrivals {lindex $pair 0}]
  set ordered  [lsort -real -index 0 $arrivals]
  lassign [lindex $ordered end] latest latest_sink
  lassign [lindex $ordered 0] earliest earliest_sink
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $latest $earliest [expr {$latest - $earliest}] $mean $latest_sink $earliest_sink
}

set insertion_limit 350.0
set skew_limit      80.0
set found {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  # Registers
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![register $pin]} {
      continue
    }
    dict set found [get_full_name $pin] 1
    set time [arrival $pin]
    if {$time ne ""} {
      lappend arrivals [list $time [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    fault "$clock reaches no register clock pin"
    continue
  }
  lassign [window $arrivals] latest earliest skew mean
  lappend figures [format "%-6s %-4s     registers: latest %5.1f ps, earliest %5.1f ps, skew %5.1f ps, mean %5.1f ps, %d sinks" \
    $clock $corner $latest $earliest $skew $mean [llength $arrivals]]

  # Macros, beside the registers' window
  if {[dict exists $macro_clocks $clock]} {
    foreach pair [dict get $macro_clocks $clock] {
      lassign $pair name pin
      set time [arrival $pin]
      if {$time eq ""} {
        continue
      }
      lappend arrivals [list $time [get_full_name $pin]]
      lappend figures [format "%-6s %-4s     macro %-28s %5.1f ps, %+5.1f ps from the registers' mean" \
        $clock $corner $name $time [expr {$time - $mean}]]
    }
  }

  # Every sink
  lassign [window $arrivals] latest earliest skew mean latest_sink earliest_sink
  lappend figures [format "%-6s %-4s     all sinks: insertion %5.1f ps, earliest %5.1f ps, skew %5.1f ps, %d sinks; latest %s, earliest %s" \
    $clock $corner $latest $earliest $skew [llength $arrivals] $latest_sink $earliest_sink]
  if {$latest > $insertion_limit} {
    fault [format "%s insertion delay is %.1f ps at the %s corner, over %.0f ps, at %s" $clock $latest $corner $insertion_limit $latest_sink]
  }
  if {$skew > $skew_limit} {
    fault [format "%s skew is %.1f ps at the %s corner, over %.0f ps, from %s to %s" $clock $skew $corner $skew_limit $earliest_sink $latest_sink]
  }
}
if {[dict size $found] != $registers} {
  fault "[expr {$registers - [dict size $found]}] of $registers registers are clocked by no clock"
}
lappend figures "spare flip-flops with their clock tied low: $spare_registers"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach line $figures {
  puts $line
}
foreach text $faults {
  puts "check failed: $text"
}
if {[llength $faults]} {
  puts "clocks $corner: [llength $faults] checks failed"
  exit 1
}
puts "clocks $corner: every check passed"
