# ----------------------------------------------------------------------------
# plan_groups.tcl  Path groups of the plan by endpoint
# ----------------------------------------------------------------------------

# The first group whose pattern matches an end takes it; the rest go by
# unit. The stall's fan-out ends are the clock-gate enables and the cache
# macros' chip enables.
set plan_groups {
  "verdict output registers"    {u_verdict_queue.verdict_data* u_verdict_queue.verdict_valid*}
  "verdict queue slots (P6)"    {u_verdict_queue.*}
  "write queue (P6)"            {u_write_queue.*}
  "decision"                    {u_decide.*}
  "director index to macro"     {u_director.u_table*.u_macro/*}
  "rebuild engine"              {u_director.u_rebuild.*}
  "tracker match"               {u_tracker.match_vector*}
  "tracker, other ends"         {u_tracker.*}
  "stall register"              {u_issue.stall*}
  "stall fan-out, gate enables" {*u_icg/ENA}
  "stall fan-out, chip enables" {u_bank*.u_ram*.u_macro/ce_in}
  "cache macro inputs"          {u_bank*.u_ram*.u_macro/*}
  "bank compare and hit select" {u_bank*.set_*}
  "status counters"             {u_status.*}
  "outputs desc_ready"          {desc_ready}
  "outputs verdict_*"           {verdict_*}
  "outputs bp_*"                {bp_*}
}
