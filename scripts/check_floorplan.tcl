# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a placed layout
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]/../flow
source $flow_dir/settings.tcl
source [file dirname [info script]]/spare_flops.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
if {[info exists ::env(FAULTS)]} {
  source $::env(FAULTS)
}

set faults  {}
set figures {}
proc fault {text} {
  lappend ::faults $text
}
proc um {value} {
  ord::dbu_to_microns $value
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set width   [expr {$core_x1 - $core_x0}]
set height  [expr {$core_y1 - $core_y0}]

set aspect         [expr {$width / $height}]
set reduced_east   [expr {$core_x0 + (1.0 - $cut_share) * $width}]
set reduced_aspect [expr {($reduced_east - $core_x0) / $height}]
lappend figures [format "core             %.3f x %.3f um" $width $height]
lappend figures [format "aspect           %.3f, reduced %.3f" $aspect $reduced_aspect]
if {abs($aspect - $aspect_target) > 0.03} {
  fault [format "aspect %.3f is not about %.2f" $aspect $aspect_target]
}
foreach {name value} [list base $aspect reduced $reduced_aspect] {
  if {abs($value / 2.0 - 1.0) > 0.07} {
    fault [format "%s aspect %.3f lies over 7%% from 2:1" $name $value]
  }
}

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($width * $height)}]
lappend figures [format "utilization      %.2f %% (cells %.0f, taps %.0f, macros %.0f um2)" $utilization $cell_area $tap_area $macro_area]
if {$utilization > $util_target || $utilization < $util_target - $util_growth} {
  fault [format "utilization %.2f %% lies outside %.1f to %.1f %%" $utilization [expr {$util_target - $util_growth}] $util_target]
}

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# Standard cells by the flavour that ends their master's name, without
# taps, fill and decap
set slvt_limit 28.0
set flavours   [dict create L 0 SL 0 R 0]
set unflavoured 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    incr unflavoured
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$unflavoured} {
  fault "$unflavoured cells have no threshold flavour in their master's name"
}
if {$cells == 0} {
  fault "no standard cells found"
} else {
  set shares {}
  dict for {flavour count} $flavours {
    dict set shares $flavour [expr {100.0 * $count / $cells}]
  }
  lappend figures [format "thresholds       SLVT %.1f %%, LVT %.1f %%, RVT %.1f %% of %d cells" \
    [dict get $shares SL] [dict get $shares L] [dict get $shares R] $cells]
  if {[dict get $shares SL] > $slvt_limit} {
    fault [format "SLVT cells are %.1f %% of cells, over %.0f %%" [dict get $shares SL] $slvt_limit]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

array unset cache
array unset director
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {u_bank(\d)[./]u_ram(\d)[./]u_macro$} $name -> bank ram]} {
    set cache($bank,$ram) $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {u_director[./]u_table(\d)[./]u_macro$} $name -> table]} {
    set director($table) $inst
  } elseif {[[$inst getMaster] isBlock]} {
    fault "macro $name is neither a bank nor a director macro"
  }
}
if {[array size cache] != 8 || [array size director] != 2} {
  fault "found [array size cache] cache and [array size director] director macros"
}

set tolerance 0.05
proc near {a b} {
  expr {abs($a - $b) <= $::tolerance}
}

# Banks: MY macro, channel, R0 macro, abutting back to back along the south edge
set last_east ""
for {set bank 0} {$bank < 4 && [array size cache] == 8} {incr bank} {
  set west [$cache($bank,0) getBBox]
  set east [$cache($bank,1) getBBox]
  if {[$cache($bank,0) getOrient] ne "MY" || [$cache($bank,1) getOrient] ne "R0"} {
    fault "bank $bank is [$cache($bank,0) getOrient] and [$cache($bank,1) getOrient], not MY and R0"
  }
  set channel [expr {[um [$east xMin]] - [um [$west xMax]]}]
  if {![near $channel $channel_width]} {
    fault [format "bank %d channel is %.3f um, not %.1f" $bank $channel $channel_width]
  }
  foreach box [list $west $east] {
    if {![near [um [$box yMin]] $core_y0]} {
      fault "bank $bank is not flush with the south core edge"
    }
  }
  if {$last_east ne "" && ![near [um [$west xMin]] $last_east]} {
    fault "bank $bank does not abut bank [expr {$bank - 1}]"
  }
  set last_east [um [$east xMax]]
}
if {[array size cache] == 8} {
  set bank_x0 [um [[$cache(0,0) getBBox] xMin]]
  lappend figures [format "bank row         %.3f to %.3f um east of the west core edge" [expr {$bank_x0 - $core_x0}] [expr {$last_east - $core_x0}]]
  if {abs($bank_x0 - $core_x0 - $bank_west) > 1.0} {
    fault [format "bank row starts %.3f um east of the west edge, not about %.1f" [expr {$bank_x0 - $core_x0}] $bank_west]
  }
}

# Director pair: MY macro, channel, R0 macro, flush with the north edge above bank 0
if {[array size director] == 2} {
  set west [$director(0) getBBox]
  set east [$director(1) getBBox]
  if {[$director(0) getOrient] ne "MY" || [$director(1) getOrient] ne "R0"} {
    fault "director pair is [$director(0) getOrient] and [$director(1) getOrient], not MY and R0"
  }
  if {![near [expr {[um [$east xMin]] - [um [$west xMax]]}] $channel_width]} {
    fault "director channel is not $channel_width um"
  }
  foreach box [list $west $east] {
    if {![near [um [$box yMax]] $core_y1]} {
      fault "director pair is not flush with the north core edge"
    }
  }
  if {[array size cache] == 8 && ![near [um [$west xMin]] $bank_x0]} {
    fault "director pair does not start above bank 0"
  }
}

# Keep-outs: every macro inside the core and 62 um from its east edge,
# every row 2 um from every macro
set macro_east 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box xMin]] < $core_x0 - 0.001 || [um [$box yMin]] < $core_y0 - 0.001 || [um [$box xMax]] > $core_x1 + 0.001 || [um [$box yMax]] > $core_y1 + 0.001} {
    fault "macro [$inst getName] lies outside the core"
  }
  set macro_east [expr {max($macro_east, [um [$box xMax]])}]
  lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lappend figures [format "east keep-out    %.3f um, %.3f um after the cut" [expr {$core_x1 - $macro_east}] [expr {$reduced_east - $macro_east}]]
if {$core_x1 - $macro_east < $east_keepout} {
  fault [format "a macro lies %.3f um from the east core edge, under %.1f" [expr {$core_x1 - $macro_east}] $east_keepout]
}
foreach macro $macro_boxes {
  lassign $macro x0 y0 x1 y1
  set close 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $x1 + $row_halo - 0.001 && [um [$box xMax]] > $x0 - $row_halo + 0.001 &&
        [um [$box yMin]] < $y1 + $row_halo - 0.001 && [um [$box yMax]] > $y0 - $row_halo + 0.001} {
      incr close
    }
  }
  if {$close} {
    fault [format "%d rows lie within the %.1f um halo of the macro at (%.3f, %.3f)" $close $row_halo $x0 $y0]
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Every cell's centre within reach of a tap in its own row
set row_height 0.27
array unset taps
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    set row [expr {int(round(([um [$box yMin]] - $core_y0) / $row_height))}]
    lappend taps($row) [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  }
}
foreach row [array names taps] {
  set taps($row) [lsort -real $taps($row)]
}
set far 0
set worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y   [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set row [expr {int(floor(($y - $core_y0) / $row_height))}]
  set nearest 1e9
  if {[info exists taps($row)]} {
    set list $taps($row)
    set low 0
    set high [expr {[llength $list] - 1}]
    while {$high - $low > 1} {
      set middle [expr {($low + $high) / 2}]
      if {[lindex $list $middle] < $x} {
        set low $middle
      } else {
        set high $middle
      }
    }
    set nearest [expr {min(abs([lindex $list $low] - $x), abs([lindex $list $high] - $x))}]
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $tap_reach} {
    incr far
  }
}
lappend figures [format "taps             farthest cell %.2f um from a tap in its row" $worst]
if {$far} {
  fault "$far cells lie over $tap_reach um from a tap in their row"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die     [$block getDieArea]
set pin_east [expr {$reduced_east - $pin_cut_clearance}]
set sides {
  desc_*    left
  verdict_* right
  bp_rx_*   top
  bp_tx_*   top
  clk       bottom
  bp_clk    bottom
  rst_n     bottom
  bp_rst_n  bottom
  scan_*    bottom
  test_mode bottom
}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fault "supply pin $name is on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set box [$bterm getBBox]
  set x   [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y   [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set at  [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
  if {$at ne $side} {
    fault "pin $name is on the $at edge, not the $side"
  }
  if {$at in {top bottom} && $x > $pin_east} {
    fault [format "pin %s at x %.3f um lies within %.1f um of the reduced east edge" $name $x $pin_cut_clearance]
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni [list $pin_layers_horizontal $pin_layers_vertical]} {
        fault "pin $name is on $layer"
      }
    }
  }
  incr pins
}
lappend figures [format "pins             %d, north and south west of %.3f um" $pins $pin_east]

# The reduced outline keeps the base layout's west, north and south pins
# where they were, and moves the east pins with the edge
if {[info exists ::env(BASE_DEF)]} {
  set channel [open $::env(BASE_DEF)]
  set text    [read $channel]
  close $channel
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> base_units
  regexp {DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)} $text -> base_east
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> base_pins
  set shift [expr {$base_east / double($base_units) - [um [$die xMax]]}]
  set compared 0
  set moved    0
  foreach entry [split [string map {"\n    - " "\x01"} $base_pins] "\x01"] {
    if {![regexp {^(\S+) \+ NET .*\+ USE SIGNAL.*\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+\+ PLACED \( (\S+) (\S+) \) N ;} $entry \
          -> name layer x0 y0 x1 y1 x y]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fault "base pin $name is missing"
      continue
    }
    set dx  [expr {$x + $x1 >= $base_east ? $shift : 0.0}]
    set box [$bterm getBBox]
    set was [list [expr {($x + $x0) / double($base_units) - $dx}] [expr {($y + $y0) / double($base_units)}] \
                  [expr {($x + $x1) / double($base_units) - $dx}] [expr {($y + $y1) / double($base_units)}]]
    set now [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach a $was b $now {
      if {abs($a - $b) > 0.0005} {
        fault [format "pin %s lies at (%.3f, %.3f), the base's (%.3f, %.3f) less %.3f um" $name \
          [lindex $now 0] [lindex $now 1] [expr {[lindex $was 0] + $dx}] [lindex $was 1] $dx]
        incr moved
        break
      }
    }
    incr compared
  }
  lappend figures [format "base pins        %d compared, %d moved otherwise than the east edge by %.3f um" $compared $moved $shift]
  if {$compared != $pins} {
    fault "$compared base pins compared, for $pins pins"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {[lindex [split $signal_layers -] end] ne $top_signal_layer || [lindex [split $clock_layers -] end] ne $top_signal_layer} {
  fault "signals may route above $top_signal_layer ($signal_layers, clocks $clock_layers)"
}
set high    0
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set above 0
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in $segments && [[$decoder getLayer] getRoutingLevel] > 7} {
      set above 1
    }
  }
  incr high $above
}
if {$high} {
  fault "$high signal nets route on M8 or M9"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The pins of kind PIN reached from a net, through buffers
proc loads_through_buffers {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq $pin && [string match SDFH* $master]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet] $pin]
    }
  }
  return $found
}

# Whether a net is scan_en, straight or through buffers and pairs of
# inverters, as repair leaves its tree
proc from_scan_enable {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "scan_en" && !$inverted}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {$kind in {INV CKINV}} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Ports reached from a net through buffers, and through the AND with scan_en
# that holds each scan_out at 0 in functional mode
proc ports_through_buffers {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend found {*}[ports_through_buffers [[$inst findITerm Y] getNet]]
    } elseif {[string match AND2* $master]} {
      set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
      if {[from_scan_enable [$other getNet]]} {
        lappend found {*}[ports_through_buffers [[$inst findITerm Y] getNet]]
      }
    }
  }
  return $found
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# Spare flip-flops stand outside the chains
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[spare_flop $inst]} {
    incr spare_flops
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chained 0
set chain_count 0
array unset lengths
foreach domain [array names scan_chains] {
  foreach chain $scan_chains($domain) {
    incr chain_count
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set ended ""
    while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
      set ports [ports_through_buffers $net]
      if {"scan_out\[$chain\]" in $ports} {
        set ended yes
        break
      }
      set next [loads_through_buffers $net SI]
      if {[llength $next] != 1} {
        fault "chain $chain: [llength $next] scan inputs after [llength $flops] flops"
        break
      }
      set flop [[lindex $next 0] getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {$ended eq ""} {
      fault "chain $chain does not reach scan_out\[$chain\]"
      continue
    }
    set previous ""
    foreach flop $flops {
      set clock [clock_port [[$flop findITerm CLK] getNet]]
      if {$clock ne $domain} {
        fault "chain $chain of $domain holds [$flop getName] of '$clock'"
        break
      }
      if {$previous ne "" && [regexp {^(.*\.)stage1(\$[^.]*)$} [$previous getName] -> head tail] && [$flop getName] ne "${head}stage2$tail"} {
        fault "chain $chain: synchronizer [$previous getName] feeds [$flop getName]"
      }
      set previous $flop
    }
    if {[regexp {\.stage1\$} [[lindex $flops end] getName]]} {
      fault "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    lappend lengths($domain) [llength $flops]
    incr chained [llength $flops]
  }
}
if {$chain_count != 16} {
  fault "$chain_count scan chains, not 16"
}
lappend figures "spare flops      $spare_flops outside the chains, tied low"
if {$chained != $scan_flops} {
  fault "$chained of $scan_flops scan flops are in chains"
}
foreach domain [array names lengths] {
  set shortest [tcl::mathfunc::min {*}$lengths($domain)]
  set longest  [tcl::mathfunc::max {*}$lengths($domain)]
  lappend figures [format "chains %-9s %d of %d to %d flops" $domain [llength $lengths($domain)] $shortest $longest]
  if {$longest - $shortest > 2} {
    fault "chains of $domain range from $shortest to $longest flops"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach line $figures {
  puts $line
}
foreach text $faults {
  puts "check failed: $text"
}
if {[llength $faults]} {
  puts "floorplan: [llength $faults] checks failed"
  exit 1
}
puts "floorplan: every check passed"
