# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed layout
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count 4

read_db $::env(ROUTED_DB)
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
