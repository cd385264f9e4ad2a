# ----------------------------------------------------------------------------
# spares.tcl  Spare-cell clusters of release 1.3
# ----------------------------------------------------------------------------

# Sourced by the ECO stage after the fill is out. Clusters go first to the
# control units by their own cells, then wherever a standard cell is still
# too far from any cluster. The stage keeps the places given here and only
# legalizes them.
set ::eco_placed 1

set spare_distance 20.0
set cover_radius   17.0
set flavour        _ASAP7_75t_L
set cluster_cells {
  inv_0    INVx2     {A}
  inv_1    INVx2     {A}
  buf_0    BUFx4     {A}
  nand2_0  NAND2x1   {A B}
  nand2_1  NAND2x1   {A B}
  nor2_0   NOR2x1    {A B}
  nor2_1   NOR2x1    {A B}
  aoi22_0  AOI22x1   {A1 A2 B1 B2}
  oai22_0  OAI22x1   {A1 A2 B1 B2}
  xor2_0   XOR2x2    {A B}
  sdfh_0   SDFHx1    {CLK D SE SI}
  tielo    TIELOx1   {}
  tiehi    TIEHIx1   {}
}

# Clusters over the control units carry a second buffer, XOR and flip-flop,
# since fixes there most often need a state bit or a compare
set control_cells {
  buf_1    BUFx4     {A}
  xor2_1   XOR2x2    {A B}
  sdfh_1   SDFHx1    {CLK D SE SI}
}
set control_units {u_decide u_verdict_queue u_config u_tracker u_director u_write_queue}
set cells_per_seed 750

set units_per_um [[$block getTech] getDbUnitsPerMicron]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Standard cells to serve
# ----------------------------------------------------------------------------

set served_x {}
set served_y {}
set served_unit {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp $fill_pattern [$master getName]]} {
    continue
  }
  lassign [center $inst] x y
  lappend served_x [expr {double($x) / $units_per_um}]
  lappend served_y [expr {double($y) / $units_per_um}]
  lappend served_unit [lindex [split [$inst getName] ./] 0]
}
set served_count [llength $served_x]
puts "spares: $served_count standard cells to serve"

# ----------------------------------------------------------------------------
# Seeds over the control units
# ----------------------------------------------------------------------------

# k-means of each unit's cell centres, started from cells spread along x
proc unit_seeds {unit} {
  set points {}
  foreach x $::served_x y $::served_y name $::served_unit {
    if {$name eq $unit} {
      lappend points [list $x $y]
    }
  }
  set count [expr {max(2, int(ceil([llength $points] / double($::cells_per_seed))))}]
  set points [lsort -real -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $points [expr {int(($k + 0.5) * [llength $points] / $count)}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e9
      set k 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set centres {}
    foreach sum $sums {
      lassign $sum sx sy n
      if {$n > 0} {
        lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  return $centres
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set clusters {}
set nearest [lrepeat $served_count 1e9]

proc add_cluster {x y origin} {
  set number [llength $::clusters]
  set prefix [format "spare_c%03d" $number]
  set cells $::cluster_cells
  if {$origin ne "cover" && $origin ne "repair"} {
    set cells [concat [lrange $cells 0 end-6] $::control_cells [lrange $cells end-5 end]]
  }
  set width 0
  foreach {name cell pins} $cells {
    incr width [[$::db findMaster ${cell}$::flavour] getWidth]
  }

  # Two rows centred on the point
  set net [odb::dbNet_create $::block ${prefix}_lo]
  set offset [expr {-$width / 4}]
  set row 0
  set members {}
  set tie_pins {}
  foreach {name cell pins} $cells {
    set master [$::db findMaster ${cell}$::flavour]
    set inst [odb::dbInst_create $::block $master ${prefix}_$name]
    if {$row == 0 && $offset >= $width / 4} {
      set offset [expr {-$width / 4}]
      set row [$master getHeight]
    }
    $inst setLocation [expr {int($x * $::units_per_um) + $offset}] [expr {int($y * $::units_per_um) + $row}]
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    foreach pin $pins {
      lappend tie_pins [$inst findITerm $pin]
    }
    if {$cell eq "TIELOx1"} {
      lappend tie_pins [$inst findITerm L]
    }
    lappend members $inst
  }
  foreach iterm $tie_pins {
    $iterm connect $net
  }
  lappend ::clusters [list $prefix $origin $members]
}

# Distance of each served cell to the nearest cluster, counted to the
# cluster's middle plus the spread of its cells about it, which bounds the
# distance to each of its types
proc update_nearest {cluster} {
  lassign $cluster prefix origin members
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [center $inst] x y
    lappend xs [expr {double($x) / $::units_per_um}]
    lappend ys [expr {double($y) / $::units_per_um}]
  }
  set mx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set my [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set spread 0.0
  foreach x $xs y $ys {
    set spread [expr {max($spread, abs($x - $mx) + abs($y - $my))}]
  }
  set i 0
  foreach x $::served_x y $::served_y {
    set distance [expr {abs($x - $mx) + abs($y - $my) + $spread}]
    if {$distance < [lindex $::nearest $i]} {
      lset ::nearest $i $distance
    }
    incr i
  }
  return $spread
}

proc farthest {} {
  set worst -1
  set worst_distance -1
  set i 0
  foreach distance $::nearest {
    if {$distance > $worst_distance} {
      set worst $i
      set worst_distance $distance
    }
    incr i
  }
  return [list $worst $worst_distance]
}

# Points first: the control units' seeds, then a cover at the radius that
# leaves room for a cluster's own spread
proc point_nearest {x y} {
  set i 0
  foreach cx $::served_x cy $::served_y {
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < [lindex $::nearest $i]} {
      lset ::nearest $i $distance
    }
    incr i
  }
}

set points {}
foreach unit $control_units {
  foreach centre [unit_seeds $unit] {
    lassign $centre x y
    lappend points [list $x $y $unit]
    point_nearest $x $y
  }
}
set seed_count [llength $points]
puts "spares: $seed_count clusters seeded over the control units"

while 1 {
  lassign [farthest] worst worst_distance
  if {$worst_distance <= $cover_radius} {
    break
  }
  set x [lindex $served_x $worst]
  set y [lindex $served_y $worst]
  lappend points [list $x $y cover]
  point_nearest $x $y
}
puts "spares: [llength $points] clusters after the cover"

# A cover cluster goes again where every cell within the radius of it is
# also within the radius of another
set within {}
set covers [lrepeat $served_count 0]
foreach point $points {
  lassign $point px py
  set cells {}
  set i 0
  foreach x $served_x y $served_y {
    if {abs($x - $px) + abs($y - $py) <= $cover_radius} {
      lappend cells $i
      lset covers $i [expr {[lindex $covers $i] + 1}]
    }
    incr i
  }
  lappend within $cells
}
set kept {}
set index 0
foreach point $points cells $within {
  set needed [expr {$index < $seed_count}]
  foreach i $cells {
    if {$needed || [lindex $covers $i] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $point
  } else {
    foreach i $cells {
      lset covers $i [expr {[lindex $covers $i] - 1}]
    }
  }
  incr index
}
puts "spares: [llength $kept] clusters after redundant ones are taken out"
foreach point $kept {
  lassign $point x y origin
  add_cluster $x $y $origin
}

# Legalized, the clusters are measured again where they stand, and any
# cell still beyond the distance gets a cluster of its own
for {set round 0} {$round < 4} {incr round} {
  place_new_cells 0
  set nearest [lrepeat $served_count 1e9]
  set worst_spread 0.0
  foreach cluster $clusters {
    set worst_spread [expr {max($worst_spread, [update_nearest $cluster])}]
  }
  lassign [farthest] worst worst_distance
  puts [format "spares: round %d, %d clusters, largest cluster spread %.1f um, largest distance bound %.1f um" \
    $round [llength $clusters] $worst_spread $worst_distance]
  if {$worst_distance <= $spare_distance} {
    break
  }
  while {$worst_distance > $spare_distance} {
    add_cluster [lindex $served_x $worst] [lindex $served_y $worst] repair
    update_nearest [lindex $clusters end]
    lassign [farthest] worst worst_distance
  }
}
if {$worst_distance > $spare_distance} {
  puts [format "spares: error, a standard cell lies %.1f um from the nearest cluster bound" $worst_distance]
}

set spare_area 0.0
foreach cluster $clusters {
  foreach inst [lindex $cluster 2] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $units_per_um / $units_per_um}]
  }
}
set spare_cells 0
foreach cluster $clusters {
  incr spare_cells [llength [lindex $cluster 2]]
}
puts [format "spares: %d clusters, %d cells, %.1f um2" [llength $clusters] $spare_cells $spare_area]
