# ----------------------------------------------------------------------------
# settings.tcl  Flow settings of the FDU by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# LVT and SLVT build the logic. Of RVT only the cells that the wrappers
# instantiate by name are used: the ICG and the reset bypass gates.
set slow_libs [list \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz     \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz     \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib       \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz     \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz     \
  $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib       \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib        \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz  \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz      \
]
set macro_libs [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram7_64x256.lib \
]

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef  \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef  \
]
set macro_lefs [list \
  $lef_dir/fakeram_256x128.lef \
  $lef_dir/fakeram7_64x256.lef \
]

# Flip-flops are DFFHQN only, whose pins match SDFH for the scan swap.
# DFFASRHQN stays for the first stages of the reset synchronizers. The
# fractional drives are barred as in the platform, against congestion.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* SDF* DHL* DLL*
  ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
  *_ASAP7_75t_R
}
set clock_gate_cell ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core size, from the routed layout of run r04 at the RTL freeze:
#   cells, with clock tree, repair and hold buffers  10,823 um2
#   taps                                               205 um2
#   macros                                          14,348 um2
#   instances                                       25,376 um2
#   core at 48 % utilization                        52,867 um2
# At 2.14:1 that is 336.4 x 157.2 um. The site and row grid make it
# 335.88 x 157.41 um (6220 sites, 583 rows), 2.134:1, 48.0 % of it used.
# The nearer grid point, 336.474 x 157.14 um, is 2.141:1, 7.05 % from 2:1.
# The trial netlist's core, 333.126 x 155.79 um, came from the synthesized
# area with an allowance of 11.5 % to the routed layout; the routed layout
# took 16.8 %, most of it in hold buffers.
set site         asap7sc7p5t
set core_width   335.88
set core_height  157.41
set core_margin  1.08

# The east strip that the reduced outline gives up, as a share of the core
set cut_share    0.127

# Targets: cells, taps and macros over the core on the routed layout, and
# the points of it that repair, clock tree and hold buffers add after placement
set util_target   48.0
set util_growth   6.0
set aspect_target 2.14
set east_keepout  62.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set bank_west      62.0
set channel_width  18.0
set row_halo       2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers_horizontal M4
set pin_layers_vertical   M5

# North and south pins stay this far west of the reduced east edge
set pin_cut_clearance 10.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach    30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7
set top_signal_layer M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains of each clock domain, by their scan_in index
set scan_chains(clk)    {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_chains(bp_clk) {15}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.60

# Longest unbuffered wire, just above the length at which repeaters start
# to cost delay. The scan ports' nets cross the die from the south-west
# corner to the ends of each chain.
set max_wire_length 160

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The reduced outline, with VARIANT=reduced, changes the floorplan's
# settings above
set outline base
if {[info exists ::env(VARIANT)] && $::env(VARIANT) eq "reduced"} {
  set outline reduced
  source [file dirname [info script]]/reduced.tcl
}
