# ----------------------------------------------------------------------------
# reports.tcl  Timing, area, threshold mix and congestion of a stage
# ----------------------------------------------------------------------------

set reports $::env(REPORTS_DIR)
set stage   $::env(STAGE)
set block   [ord::get_db_block]

# Timing
report_wns -digits 1                                                        > $reports/${stage}_timing.txt
report_tns -digits 1                                                       >> $reports/${stage}_timing.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary >> $reports/${stage}_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance}    >> $reports/${stage}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators              >> $reports/${stage}_timing.txt

# Area and utilization, as cells, taps and macros over the core
set core      [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set areas     [dict create cells 0.0 taps 0.0 macros 0.0]
set flavors   [dict create L 0 SL 0 R 0]
set count     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr flavors $flavor
    incr count
  }
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "core           %.3f x %.3f um, %.0f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts $summary [format "cells          %d, %.1f um2" $count [dict get $areas cells]]
puts $summary [format "taps           %.1f um2" [dict get $areas taps]]
puts $summary [format "macros         %.1f um2" [dict get $areas macros]]
puts $summary [format "utilization    %.2f %%" [expr {100.0 * $used / $core_area}]]
dict for {flavor number} $flavors {
  puts $summary [format "threshold %-4s %d cells, %.1f %%" $flavor $number [expr {100.0 * $number / $count}]]
}
puts $summary [format "setup wns      %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup tns      %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary

# Congestion, from a global route that is not kept
global_route -verbose -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
