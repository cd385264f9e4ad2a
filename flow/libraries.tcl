# ----------------------------------------------------------------------------
# libraries.tcl  Kit views and wire values for every layout stage
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Standard cells first, since the first library sets ps and fF
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
