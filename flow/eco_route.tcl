# ----------------------------------------------------------------------------
# eco_route.tcl  Routing of a metal-only ECO's touched nets
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 4

# Every untouched net comes in as special wiring, which both routers keep
# as it is. The routed database is not read: incremental routing on it
# also rips up untouched neighbours, even fixed or dont_touch ones.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(HOLD_DEF)

# Nets to route and nets held
set block [ord::get_db_block]
set touched 0
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr touched
  } elseif {[$net getSigType] ni {POWER GROUND}} {
    incr held
    foreach wire [$net getSWires] {
      incr held_shapes [llength [$wire getWires]]
    }
  }
}
puts "eco route: $touched nets to route, $held held with $held_shapes shapes"

# Touched nets stay on M2 to M5 unless ECO_ROUTE_LAYERS says otherwise, so
# that the layers above keep the start's wiring
set route_layers M2-M5
if {[info exists ::env(ECO_ROUTE_LAYERS)]} {
  set route_layers $::env(ECO_ROUTE_LAYERS)
}
lassign [split $route_layers -] bottom_layer top_layer
set_routing_layers -signal $route_layers -clock $route_layers

# Global routes without timing. The held wiring fills some gcells, which
# the few touched nets may have to cross: the detailed router settles them.
global_route \
  -guide_file               $::env(ECO_DIR)/eco_route.guide \
  -congestion_report_file   $::env(ECO_DIR)/eco_route_congestion.rpt \
  -critical_nets_percentage 0 \
  -allow_congestion \
  -verbose

# Detailed routing
detailed_route \
  -output_drc           $::env(ECO_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -droute_end_iter      64 \
  -verbose              1

write_def $::env(ECO_DIR)/eco_route.def
