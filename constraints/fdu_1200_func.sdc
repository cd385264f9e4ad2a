# ----------------------------------------------------------------------------
# fdu_1200_func.sdc  Functional mode constraints of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk    -period 833  [get_ports clk]
create_clock -name bp_clk -period 1280 [get_ports bp_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The macros have a typical view only, so their arcs take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds scan and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set link [at_mean_arrival bp_clk]

# ----------------------------------------------------------------------------
# West, descriptor link (clk)
# ----------------------------------------------------------------------------

set desc_in  [get_ports {desc_valid desc_key[*] desc_meta[*]}]
set desc_out [get_ports desc_ready]

set_input_delay  {*}$core -max 360 $desc_in
set_input_delay  {*}$core -min 0   $desc_in
set_output_delay {*}$core -max 360 $desc_out
set_output_delay {*}$core -min 0   $desc_out

# ----------------------------------------------------------------------------
# East, verdict link (clk)
# ----------------------------------------------------------------------------

set verdict_in  [get_ports verdict_ready]
set verdict_out [get_ports {verdict_valid verdict_data[*]}]

set_input_delay  {*}$core -max 410 $verdict_in
set_input_delay  {*}$core -min 0   $verdict_in
set_output_delay {*}$core -max 410 $verdict_out
set_output_delay {*}$core -min 0   $verdict_out

# ----------------------------------------------------------------------------
# North, backplane links (bp_clk)
# ----------------------------------------------------------------------------

set bp_in  [get_ports {bp_rx_valid bp_rx_data[*] bp_tx_credit}]
set bp_out [get_ports {bp_rx_credit bp_tx_valid bp_tx_data[*]}]

set_input_delay  {*}$link -max 640 $bp_in
set_input_delay  {*}$link -min 0   $bp_in
set_output_delay {*}$link -max 700 $bp_out
set_output_delay {*}$link -min 0   $bp_out

# ----------------------------------------------------------------------------
# South, resets
# ----------------------------------------------------------------------------

set resets [get_ports {rst_n bp_rst_n}]

# No external delay on the resets
set_input_delay  {*}$core -max 0 [get_ports rst_n]
set_input_delay  {*}$core -min 0 [get_ports rst_n]
set_input_delay  {*}$core -max 0 [get_ports bp_rst_n]
set_input_delay  {*}$core -min 0 [get_ports bp_rst_n]
set_input_delay  {*}$link -max 0 [get_ports bp_rst_n] -add_delay
set_input_delay  {*}$link -min 0 [get_ports bp_rst_n] -add_delay

# Both resets assert asynchronously and release through their synchronizers,
# so each path from them is bounded to one core period instead of timed to a
# clock edge.
set_max_delay 833 -ignore_clock_latency -from $resets
# No hold check on an asynchronous reset
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# South, scan
# ----------------------------------------------------------------------------

# Chains 0 to 14 hold clk registers, chain 15 the bp_clk registers
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set link_scan_in  [get_ports {scan_in[15]}]
set link_scan_out [get_ports {scan_out[15]}]
set test_in       [get_ports {scan_en test_mode}]

set_input_delay  {*}$core -max 300 [concat $core_scan_in $test_in]
set_input_delay  {*}$core -min 0   [concat $core_scan_in $test_in]
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$link -max 300 $link_scan_in
set_input_delay  {*}$link -min 0   $link_scan_in
set_output_delay {*}$link -max 300 $link_scan_out
set_output_delay {*}$link -min 0   $link_scan_out

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and bp_clk are asynchronous. Gray pointers and FIFO words cross
# through synchronizers, and each crossing is bounded to the core period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks bp_clk]
# The same bound from the link side
set_max_delay 833 -ignore_clock_latency -from [get_clocks bp_clk] -to [get_clocks clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks bp_clk]
# No hold check between asynchronous clocks, link side
set_false_path -hold -from [get_clocks bp_clk] -to [get_clocks clk]
