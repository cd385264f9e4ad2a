# ----------------------------------------------------------------------------
# corners.tcl  Slow and fast views from the clock tree on
# ----------------------------------------------------------------------------

set fast_libs [list \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz  \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz  \
  $lib_dir/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz      \
  $lib_dir/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz      \
  $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib        \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz     \
  $lib_dir/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz     \
  $lib_dir/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib       \
  $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib        \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz  \
  $lib_dir/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz      \
]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# The macros have one typical view, which serves both corners. A library
# name can be read once, so the fast corner reads a run-time copy of each
# under a name of its own.
set fast_macro_libs {}
file mkdir $::env(RESULTS_DIR)/libraries
foreach lib $macro_libs {
  set channel [open $lib]
  set text    [read $channel]
  close $channel
  set name [file rootname [file tail $lib]]
  regsub "library *\\( *$name *\\)" $text "library (${name}_fast)" text
  set copy $::env(RESULTS_DIR)/libraries/${name}_fast.lib
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  lappend fast_macro_libs $copy
}

# Standard cells come first, since the first library sets ps and fF
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $fast_macro_libs] {
  read_liberty -corner fast $lib
}
