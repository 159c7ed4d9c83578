# ============================================================================
# floorplan.tcl : keep-out for the thermal sensor, then scan flops
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set size   [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set left   [expr {[$die xMin] + round($::env(KEEPOUT_X_SHARE) * [$die dx])}]
set bottom [expr {[$die yMin] + round($::env(KEEPOUT_Y_SHARE) * [$die dy])}]
set right  [expr {$left + $size}]
set top    [expr {$bottom + $size}]

odb::dbBlockage_create $block $left $bottom $right $top

# Signal and clock wires stay out on every routing layer. M8 and M9 carry
# only the supply mesh, which passes over.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
}

# Rows are split at the keep-out, so that taps, rails and fill stop at its
# edge. Whole sites are kept on either side. A row that only touches the
# keep-out is split too, since its rail on that edge is cut.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $bottom || [$box yMin] > $top} continue
  if {[$box xMax] <= $left || [$box xMin] >= $right} continue

  set site       [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set name      [$row getName]
  set orient    [$row getOrient]
  set direction [$row getDirection]
  set sites     [$row getSiteCount]

  set left_sites  [expr {($left - $row_x) / $site_width}]
  set right_start [expr {$row_x + (($right - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {$sites - ($right_start - $row_x) / $site_width}]

  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient $direction $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient $direction $right_sites $site_width
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_swap.tcl
