# ----------------------------------------------------------------------------
# logic_netlist.tcl  Logic ECO on a layout, written as a netlist
# ----------------------------------------------------------------------------

# DEF_FILE is the layout; NETLIST, where given, takes the changed netlist
set eco_dir [file dirname [info script]]
source $eco_dir/../../flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

source $eco_dir/logic_eco.tcl

if {[info exists ::env(NETLIST)]} {
  write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $::env(NETLIST)
}
