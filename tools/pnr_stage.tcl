# ----------------------------------------------------------------------------
# pnr_stage.tcl  laypnr hook: a stage's end checks, then the stage
# ----------------------------------------------------------------------------

# Under --no-guess laypnr ends each run with its own checks. A stage is held
# to those that its result can meet: the scan inputs are open until the
# chains are stitched, the cells overlap until detailed placement, and hold
# is not yet repaired. The clock tree stage reads the constraints again
# behind the tree, and their port delays then replace those of the first
# reading (STA-9738). From then on check_setup lists unread input ports
# as unconstrained endpoints (STA-9764) and the check of timed ends fails
# on them, so flow/checks.tcl holds these stages to their constraints.
# These stages load the slow and the fast corner, and the end checks then
# report against the first, the slow one (STA-1556).
# Routing faults are left to the sign-off's count, so that a routed layout
# with faults still reaches the GDS. The router enforces no metal density
# rule of the technology (DRT-9890); density is left to the rule deck.
switch $::env(STAGE) {
  2_floorplan    { check_run clocked }
  3_global_place { check_run {clocked timed} }
  4_place        { check_run {placement clocked timed} }
  5_cts          { check_run -allow {STA-1556 STA-9738 STA-9764} {placement clocked} }
  6_global_route { check_run -allow {STA-1556 STA-9764} {placement clocked} }
  7_route        { check_run -allow {STA-1556 STA-9764 DRT-9890} {placement routed clocked} }
  7_hold_eco     { check_run -allow {STA-1556 STA-9764 DRT-9890} {placement routed clocked} }
  7_eco_patch    { check_run -allow {STA-1556 STA-9764 STA-9774} {placement clocked} }
  7_eco_route    { check_run -allow {GRT-0300 GRT-0301 DRT-9890} {routed route_violations} }
  7_eco          { check_run -allow {STA-1556 STA-9764 DRT-9890} {placement routed clocked} }
  8_final        { check_run -allow {STA-1556 STA-9764} {placement routed clocked} }
}

# The reduced outline keeps the frozen netlist's logic. Repair may size and
# buffer, but it rebuilds no cone of logic and swaps no pins: without this,
# setup repair rebuilt 1,186 cones of the reduced layout. An ECO keeps the
# logic of its start and of its own script the same way. The setting needs
# a design, so it follows each stage's read_db.
if {([info exists ::env(VARIANT)] && $::env(VARIANT) eq "reduced") || $::env(STAGE) eq "7_eco"} {
  trace add execution read_db leave {apply {args {set_opt_config -keep_logic 1}}}
}

# laypnr's hold repair also pads ends that meet the hold margin narrowly,
# unless told to keep nothing in hand there. In r10 that put the base's 49
# output-port hold buffers on verdict_data pins that the routed estimate
# had at +10.9 to +15.4 ps against the 10 ps margin, and about half of all
# hold buffers on such ends. The flow's margins are the whole of what hold
# repair is to keep, and the misses that the extracted wires show are
# repaired after detailed routing.
rename repair_timing laypnr_repair_timing
proc repair_timing {args} {
  if {"-hold" in $args} {
    lappend args -hold_missed_only
  }
  uplevel 1 [list laypnr_repair_timing {*}$args]
}

source $::env(STAGE_SCRIPT)
