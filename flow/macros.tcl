# ============================================================================
# macros.tcl : SRAM placement along the west to east data flow
# ============================================================================

# Every SRAM has its pins on the left edge (M4). R0 faces them west and MY
# east, toward the logic that uses them.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Instances by group, keyed by their generate indices
proc sram_group {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp $pattern [$inst getName] -> first second]} {
      dict set found "$first $second" $inst
    }
  }
  return $found
}

proc master_size {group} {
  set master [[lindex [dict values $group] 0] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Netlist names escape the brackets of generate indices
set position_cache [sram_group {g_pcache\\?\[(\d)\\?\][./]g_half\\?\[(\d)\\?\]}]
set clip_store     [sram_group {g_clipstore\\?\[(\d)\\?\]()}]
set descriptors    [sram_group {g_desc\\?\[(\d)\\?\]()}]
set packet_pool    [sram_group {g_pktq\\?\[(\d)\\?\][./]g_part\\?\[(\d)\\?\]}]

foreach {group count} [list position_cache 8 clip_store 6 descriptors 2 packet_pool 6] {
  if {[dict size [set $group]] != $count} {
    utl::error FLW 911 "Found [dict size [set $group]] SRAMs of the $group, expected $count"
  }
}

# ----------------------------------------------------------------------------
# West: position cache
# ----------------------------------------------------------------------------
# Two columns of four, both facing east. Each bank is one row, its x,y half
# in the outer column and its z,w half in the inner one. The strip at the
# edge holds the input registers, and the channel the outer column's logic.
lassign [master_size $position_cache] width height
set edge_strip 12.0
set channel    14.0
set gap        [expr {($core_height - 4 * $height) / 5.0}]

dict for {key inst} $position_cache {
  lassign $key bank half
  set x [expr {$core_left + $edge_strip + $half * ($width + $channel)}]
  set y [expr {$core_bottom + $gap + $bank * ($height + $gap)}]
  place_sram $inst $x $y MY
}

# ----------------------------------------------------------------------------
# Centre south: clip store
# ----------------------------------------------------------------------------
# Two columns of three, both facing west, with the loop logic in the
# channel between them and west of the first. A mirrored register file left
# 359 to 2,105 router violations at its pin edge, where the same macro
# unmirrored routes clean.
set centre [expr {$core_left + 0.36 * $core_width}]
lassign [master_size $clip_store] width height
set channel     18.0

# The east column's pin edge keeps the phase, against the core's edge and
# the 10.8 um repeat of the M5 and M7 straps, at which it routed clean. At
# the frozen outline the unsnapped edge fell 1.75 um east of it and left
# 1,145 router violations along that edge.
set east_edge  [expr {$centre + $channel / 2 - $core_left - 6.17}]
set east_edge  [expr {$core_left + 6.17 + 10.8 * round($east_edge / 10.8)}]
set centre     [expr {$east_edge - $channel / 2}]
set south_strip 10.0
set gap         2.0

dict for {key inst} $clip_store {
  set index  [lindex $key 0]
  set column [expr {$index / 3}]
  set row    [expr {$index % 3}]
  set y [expr {$core_bottom + $south_strip + $row * ($height + $gap)}]
  if {$column == 0} {
    place_sram $inst [expr {$centre - $channel / 2 - $width}] $y R0
  } else {
    place_sram $inst [expr {$centre + $channel / 2}] $y R0
  }
}

# ----------------------------------------------------------------------------
# Centre north: reorder buffer
# ----------------------------------------------------------------------------
# The two banks sit side by side, both facing west, as routed clean
set centre [expr {$core_left + 0.40 * $core_width}]
lassign [master_size $descriptors] width height
set channel     14.0
set north_strip 2.0

dict for {key inst} $descriptors {
  set bank [lindex $key 0]
  set y    [expr {$core_top - $north_strip - $height}]
  if {$bank == 0} {
    place_sram $inst [expr {$centre - $channel / 2 - $width}] $y R0
  } else {
    place_sram $inst [expr {$centre + $channel / 2}] $y R0
  }
}

# ----------------------------------------------------------------------------
# East: output queue
# ----------------------------------------------------------------------------
# Bank 0 in the west column, bank 1 in the east one, facing each other across
# the output register. The strip at the edge leaves room for the 770
# rasterizer pins to reach the channel.
lassign [master_size $packet_pool] width height
set edge_strip 8.0
set channel    16.0
set gap        3.0
set stack      [expr {3 * $height + 2 * $gap}]
set east_x     [expr {$core_right - $edge_strip - $width}]
set west_x     [expr {$east_x - $channel - $width}]

dict for {key inst} $packet_pool {
  lassign $key bank part
  set y [expr {$core_bottom + ($core_height - $stack) / 2 + $part * ($height + $gap)}]
  if {$bank == 0} {
    place_sram $inst $west_x $y MY
  } else {
    place_sram $inst $east_x $y R0
  }
}
