# ----------------------------------------------------------------------------
# report_groups.tcl  Control-unit ends in the ECO's timing report
# ----------------------------------------------------------------------------

lappend groups \
  "decision"      {u_decide.*} \
  "verdict queue" {u_verdict_queue.*} \
  "configuration" {u_config.*} \
  "tracker"       {u_tracker.*} \
  "director"      {u_director.*} \
  "write queue"   {u_write_queue.*} \
  "outputs"       {verdict_* desc_* bp_*}
