# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location, one clock domain each
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Net on a pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by domain. A synchronizer's first stage travels with its second,
# so that it feeds nothing but that stage and no chain ends on it.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
array unset units
dict for {name inst} $flops {
  if {[regexp {^(.*\.)stage2(\$[^.]*)$} $name -> head tail] && [dict exists $flops ${head}stage1$tail]} {
    continue
  }
  set members [list $inst]
  if {[regexp {^(.*\.)stage1(\$[^.]*)$} $name -> head tail]} {
    if {![dict exists $flops ${head}stage2$tail]} {
      error "synchronizer stage $name has no second stage"
    }
    lappend members [dict get $flops ${head}stage2$tail]
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists scan_chains($domain)]} {
    error "scan flop $name is clocked from '$domain', which has no chains"
  }
  lassign [$inst getLocation] x y
  set gate [[[$inst findITerm CLK] getNet] getName]
  lappend units($domain) [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $members $gate]
}

# Chains of a domain are strips from west to east with equal flop counts.
# Each strip runs north in bands of 5 um, alternately east and west, and
# takes the flops of one clock gate, or of the ungated clock, in one run. On
# the routed layout of run r09 8,125 chain neighbours sat behind different
# gates, and 5,898 of them had under 10 ps of hold slack at the fast corner
# without hold buffers, against 84 of the other 4,613.
set band 5.0
foreach domain [array names scan_chains] {
  set chains [lsort -integer $scan_chains($domain)]
  set count  0
  foreach unit $units($domain) {
    incr count [llength [lindex $unit 2]]
  }
  set ordered [lsort -real -index 0 $units($domain)]
  set strip   {}
  set filled  0
  set index   0
  foreach unit $ordered {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    set target [expr {($index + 1) * $count / double([llength $chains])}]
    if {$filled >= $target - 0.5 || $unit eq [lindex $ordered end]} {
      set rows {}
      foreach member $strip {
        set row [expr {int([lindex $member 1] / $band)}]
        set key [expr {$row % 2 ? -[lindex $member 0] : [lindex $member 0]}]
        lappend rows [list $row $key [lindex $member 2] [lindex $member 3]]
      }
      set gates {}
      array unset runs
      foreach member [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
        set gate [lindex $member 3]
        if {![info exists runs($gate)]} {
          lappend gates $gate
        }
        lappend runs($gate) {*}[lindex $member 2]
      }
      set path {}
      foreach gate $gates {
        lappend path {*}$runs($gate)
      }
      set chain_flops([lindex $chains $index]) $path
      set strip {}
      incr index
    }
  }
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set scan_out_gate AND2x2_ASAP7_75t_L
foreach chain [lsort -integer [array names chain_flops]] {
  set path [set chain_flops($chain)]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net     [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $path {
    [$flop findITerm SI] connect $net
    set net [pin_net $flop QN]
  }

  # scan_out leaves its tie-off for the last flop, through an AND with
  # scan_en. The last flop of a chain may have no reset, and without the
  # gate its unknown state would reach the port in functional mode, where
  # the RTL holds scan_out at 0.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old      [$scan_out getNet]
  set gate     [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm Y] connect $out_net
  $scan_out connect $out_net
  lassign [[lindex $path end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  }
  puts "scan chain $chain: [llength $path] flops"
}

# Supplies of the scan_out gates
global_connect
