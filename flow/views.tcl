# ----------------------------------------------------------------------------
# views.tcl  Timing view of one corner and the abstract
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 4

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_db $::env(RESULTS_DIR)/8_final.odb

# One corner a session, since with several loaded the fast view takes the
# slow corner's clock-to-output. The macros' typical view serves both.
set libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}

# The chip adds its own driver at every port, so the view is written from
# a run-time copy of the constraints without the driving cell
set channel [open $::env(SDC_FILE)]
set text    [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $views_dir/fdu_${corner}_view.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/8_final.spef

write_timing_model -library_name fdu_$corner $views_dir/fdu_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/fdu.lef
}
