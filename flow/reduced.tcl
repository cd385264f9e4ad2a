# ----------------------------------------------------------------------------
# reduced.tcl  Settings of the reduced outline
# ----------------------------------------------------------------------------

# The east strip is cut on the site grid. The base's 6220 sites less 12.7 %
# leave 5430 sites, 293.22 um, which raises utilization from 48 % to 55 %
# at the base's instance area.
set site_width      0.054
set base_core_width $core_width
set core_width      [expr {round($core_width / $site_width * (1.0 - $cut_share)) * $site_width}]
set cut_width       [expr {$base_core_width - $core_width}]

# The outline is the reduced one, so no further strip is kept clear
set cut_share     0.0
set util_target   55.0
set aspect_target 1.86
set east_keepout  [expr {$east_keepout - $cut_width}]
