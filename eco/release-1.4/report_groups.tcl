# ----------------------------------------------------------------------------
# report_groups.tcl  Ends of the stub-disable change in the timing report
# ----------------------------------------------------------------------------

lappend groups \
  "decision"      {u_decide.*} \
  "write queue"   {u_write_queue.*} \
  "verdict queue" {u_verdict_queue.*} \
  "reply bit 21"  {u_verdict_queue.*data\\[21\\]*} \
  "configuration" {u_config.*} \
  "director"      {u_director.*} \
  "tracker"       {u_tracker.*} \
  "outputs"       {verdict_* desc_* bp_*}
