# ----------------------------------------------------------------------------
# report_groups.tcl  Verdict-path ends in the ECO's timing report
# ----------------------------------------------------------------------------

lappend groups \
  "verdict queue slots, bits 59 and 53" {u_verdict_queue.g_slot*data?59?*/D u_verdict_queue.g_slot*data?53?*/D} \
  "verdict queue slots, all bits"       {u_verdict_queue.g_slot*/D} \
  "output register, bits 59 and 53"     {u_verdict_queue.verdict_data?59?*/D u_verdict_queue.verdict_data?53?*/D} \
  "output register, all bits"           {u_verdict_queue.verdict_data*/D u_verdict_queue.verdict_valid*/D} \
  "verdict outputs"                     {verdict_data* verdict_valid}
