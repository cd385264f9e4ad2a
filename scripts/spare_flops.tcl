# ----------------------------------------------------------------------------
# spare_flops.tcl  Spare flip-flops held off by a tie-low cell
# ----------------------------------------------------------------------------

# A scan flip-flop whose clock, scan enable and scan input are all on the
# net of a tie-low cell is a spare, outside every clock tree and chain
proc spare_flop {inst} {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin {CLK SE SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}
