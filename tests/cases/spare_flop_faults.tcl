# ----------------------------------------------------------------------------
# spare_flop_faults.tcl  A spare flip-flop taken off its tie net
# ----------------------------------------------------------------------------

# spare_c000_sdfh_0 gets its clock from a net that nothing drives and its
# scan enable from scan_en, so the floorplan check must count it as a scan
# flop outside the chains and the clock check as a register without a clock
set block [ord::get_db_block]
set spare [$block findInst spare_c000_sdfh_0]
if {$spare eq "NULL"} {
  error "spare_flop_faults: the layout has no spare_c000_sdfh_0"
}
set clock_pin [$spare findITerm CLK]
$clock_pin disconnect
$clock_pin connect [odb::dbNet_create $block spare_fault_clock]
set enable_pin [$spare findITerm SE]
$enable_pin disconnect
$enable_pin connect [$block findNet scan_en]
