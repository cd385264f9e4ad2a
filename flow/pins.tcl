# ----------------------------------------------------------------------------
# pins.tcl  Ports by edge, clear of the strip that the cut removes
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# Reduced outline's east core edge, and the last place for a north or south pin
set reduced_east [expr {$core_x0 + (1.0 - $cut_share) * $core_width}]
set pin_east     [expr {$reduced_east - $pin_cut_clearance}]

# West, descriptor link
set_io_pin_constraint -pin_names [port_names {desc_*}] -region left:*

# East, verdict link
set_io_pin_constraint -pin_names [port_names {verdict_*}] -region right:*

# North, backplane links, above their FIFOs east of the director pair
set_io_pin_constraint -pin_names [port_names {bp_rx_* bp_tx_*}] -region top:[expr {$director_x1 + 2.0}]-$pin_east

# South, clocks, resets and scan, west of the bank row
set_io_pin_constraint -pin_names [port_names {clk bp_clk rst_n bp_rst_n scan_en test_mode scan_in* scan_out*}] -region bottom:2-[expr {$bank_x0 - 2.0}]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2
