# ----------------------------------------------------------------------------
# macros.tcl  Cache bank row on the south edge, director pair north
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Macros by master and instance path
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master getName] eq "fakeram_256x128" && [regexp {u_bank(\d)[./]u_ram(\d)[./]u_macro$} $name -> bank ram]} {
    set cache($bank,$ram) $name
    set cache_master $master
  }
  if {[$master getName] eq "fakeram7_64x256" && [regexp {u_director[./]u_table(\d)[./]u_macro$} $name -> table]} {
    set director($table) $name
    set director_master $master
  }
}
if {[array size cache] != 8 || [array size director] != 2} {
  error "expected 8 cache and 2 director macros, found [array names cache] and [array names director]"
}

set cache_width     [ord::dbu_to_microns [$cache_master getWidth]]
set director_width  [ord::dbu_to_microns [$director_master getWidth]]
set director_height [ord::dbu_to_microns [$director_master getHeight]]

# Banks: each a facing pair, MY macro, channel, R0 macro, pins to the channel.
# Neighbouring banks abut back to back.
set bank_x0    [expr {$core_x0 + $bank_west}]
set bank_pitch [expr {2 * $cache_width + $channel_width}]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$bank_x0 + $bank * $bank_pitch}]
  place_macro -macro_name $cache($bank,0) -location [list $x $core_y0] -orientation MY
  place_macro -macro_name $cache($bank,1) -location [list [expr {$x + $cache_width + $channel_width}] $core_y0] -orientation R0
}
set bank_x1 [expr {$bank_x0 + 4 * $bank_pitch}]

# Each bank's compare and set registers in its channel, beside the macros'
# pins. The region holds the bank's cells; others may share it.
set cache_height [ord::dbu_to_microns [$cache_master getHeight]]
for {set bank 0} {$bank < 4} {incr bank} {
  set x      [expr {$bank_x0 + $bank * $bank_pitch + $cache_width + $row_halo}]
  set region [odb::dbRegion_create $block bank$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x] [ord::microns_to_dbu $core_y0] \
    [ord::microns_to_dbu [expr {$x + $channel_width - 2 * $row_halo}]] [ord::microns_to_dbu [expr {$core_y0 + $cache_height}]]
  set group [odb::dbGroup_create $region bank$bank]
  foreach inst [$block getInsts] {
    if {[string match "u_bank$bank.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
}

# Director pair above the western banks, flush with the north edge.
# place_macro moves a macro up until its pins lie on M4 tracks, so the pair
# is asked for one track pitch (48 nm) lower to stay inside the core.
set director_y [expr {$core_y1 - $director_height - 0.048}]
place_macro -macro_name $director(0) -location [list $bank_x0 $director_y] -orientation MY
place_macro -macro_name $director(1) -location [list [expr {$bank_x0 + $director_width + $channel_width}] $director_y] -orientation R0
set director_x1 [expr {$bank_x0 + 2 * $director_width + $channel_width}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
