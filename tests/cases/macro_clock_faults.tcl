# ----------------------------------------------------------------------------
# macro_clock_faults.tcl  A macro clock pin that the clock check must report
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Twelve buffers spliced in ahead of one director macro's clock pin, so that
# the macro alone is clocked beyond the insertion delay limit while every
# register keeps its arrival
set inst  [$block findInst u_director.u_table0.u_macro]
set iterm [$inst findITerm clk]
set net   [$iterm getNet]
lassign [$inst getLocation] x y
set master [$db findMaster BUFx2_ASAP7_75t_L]
$iterm disconnect
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $master macro_clock_fault_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block macro_clock_fault_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$iterm connect $net
puts "clock fault: the clock pin of [$inst getName] behind twelve buffers"
