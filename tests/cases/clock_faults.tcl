# ----------------------------------------------------------------------------
# clock_faults.tcl  Faults that the clock check must report
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Whether a net traces back to the clk port through buffers alone
proc buffered_from_clk {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}
}

# The first leaf net of the ungated clk tree that feeds a register
set leaf NULL
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [buffered_from_clk $net]} {
    set leaf $net
    break
  }
}

# Ten buffers spliced in behind the leaf buffer, so that its registers are
# clocked late
set driver [net_driver $leaf]
lassign [[$driver getInst] getLocation] x y
set sinks {}
foreach iterm [$leaf getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
  }
}
set master [$db findMaster BUFx2_ASAP7_75t_L]
set net $leaf
for {set index 0} {$index < 10} {incr index} {
  set buffer [odb::dbInst_create $block $master clock_fault_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_fault_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $net
}
puts "clock fault: [llength $sinks] pins of [$leaf getName] behind ten buffers"
