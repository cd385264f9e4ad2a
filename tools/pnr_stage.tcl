# ----------------------------------------------------------------------------
# pnr_stage.tcl  laypnr hook: a stage's end checks, then the stage
# ----------------------------------------------------------------------------

# Under --no-guess laypnr ends each run with its own checks. A stage is held
# to those that its result can meet: the scan inputs are open until the
# chains are stitched, the cells overlap until detailed placement, and hold
# is not yet repaired.
switch $::env(STAGE) {
  2_floorplan    { check_run clocked }
  3_global_place { check_run {clocked timed} }
  4_place        { check_run {placement clocked timed} }
}

source $::env(STAGE_SCRIPT)
