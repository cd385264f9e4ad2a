# ----------------------------------------------------------------------------
# spare_eco.tcl  Stub-disable joins on the spares of release 1.3
# ----------------------------------------------------------------------------

# The joins come from spare_map.py, which found the nets and spares by
# query on the start's netlist and placement. A spare's input leaves its
# tie net as it joins a net of the change.
proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name already exists"
  }
  odb::dbNet_create $::block $name
}

proc eco_join {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

source $::env(ECO_EDITS)
