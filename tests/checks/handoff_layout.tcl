# ============================================================================
# handoff_layout.tcl : abstract and models against the routed DEF
# ============================================================================
# openroad -no_init -exit handoff_layout.tcl, with LEF_FILES (technology
# first), DEF_FILE, ABSTRACT, MODELS and REPORT in the environment

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die   [$block getDieArea]
set width  [$die dx]
set height [$die dy]

set report [open $::env(REPORT) w]

proc verdict {report ok text} {
  puts $report "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

puts $report [format "%-20s %10d" instances [llength [$block getInsts]]]
set physical 0
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { incr physical }
}
puts $report [format "%-20s %10d" physical_only $physical]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
read_lef $::env(ABSTRACT)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  verdict $report 0 "abstract: no macro [$block getName]"
  close $report
  exit 1
}

verdict $report [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  "abstract: outline [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"

# Every port has a pin of the same direction, shapes and layer, and a
# signal pin lies on the outline
set wrong {}
set on_edge 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType]} {
    lappend wrong $name
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend expected [list [[$box getTechLayer] getName] {*}[box_of $box]] }
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend shapes [list [[$box getTechLayer] getName] {*}[box_of $box]] }
  }
  if {[lsort $expected] ne [lsort $shapes]} {
    lappend wrong $name
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_layers {*}[lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == 0 || $y0 == 0 || $x1 == $width || $y1 == $height} { incr on_edge; break }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr signal_ports }
}
verdict $report [expr {![llength $wrong] && [llength [$master getMTerms]] == [llength [$block getBTerms]]}] \
  "abstract: [llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports (differing: [lrange $wrong 0 9])"
verdict $report [expr {$on_edge == $signal_ports}] "abstract: $on_edge of $signal_ports signal pins on the outline"
verdict $report [expr {[lsort -unique $supply_layers] eq {M9}}] \
  "abstract: supply pins on [lsort -unique $supply_layers]"

# ----------------------------------------------------------------------------
# Obstructions and the keep-out
# ----------------------------------------------------------------------------
set keepout {}
set keepout_layers {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL"} continue
  set keepout [box_of [$obstruction getBBox]]
  lappend keepout_layers [[[$obstruction getBBox] getTechLayer] getName]
}
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
puts $report "keep-out [lmap value $keepout { ord::dbu_to_microns $value }] um on $keepout_layers"

set area {}
set intruding {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lassign [box_of $box] x0 y0 x1 y1
  dict incr area $layer [expr {wide($x1 - $x0) * ($y1 - $y0)}]
  if {$layer in $keepout_layers && $x0 < $keep_x1 && $x1 > $keep_x0 && $y0 < $keep_y1 && $y1 > $keep_y0} {
    lappend intruding $layer
  }
}
verdict $report [expr {[llength $keepout] && ![llength $intruding]}] \
  "abstract: keep-out free on $keepout_layers (obstructed on: [lsort -unique $intruding])"

set open_area [expr {wide($width) * $height - wide($keep_x1 - $keep_x0) * ($keep_y1 - $keep_y0)}]
set short {}
foreach layer $keepout_layers {
  if {![dict exists $area $layer] || [dict get $area $layer] != $open_area} { lappend short $layer }
}
verdict $report [expr {![llength $short]}] \
  "abstract: $keepout_layers closed over the rest of the block (short on: $short)"
puts $report "obstructed layers [dict keys $area]"

# Above the signal layers only the supply mesh is obstructed, strap by strap
set mesh_boxes {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $keepout_layers} { dict lappend mesh_boxes $layer [box_of $box] }
}
set straps 0
set bare {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in $keepout_layers || $layer in $supply_layers} continue
      incr straps
      lassign [box_of $box] x0 y0 x1 y1
      set covered 0
      foreach cover [expr {[dict exists $mesh_boxes $layer] ? [dict get $mesh_boxes $layer] : {}}] {
        lassign $cover a b c d
        if {$x0 >= $a && $y0 >= $b && $x1 <= $c && $y1 <= $d} { set covered 1; break }
      }
      if {!$covered} { lappend bare $layer }
    }
  }
}
verdict $report [expr {$straps && ![llength $bare]}] \
  "abstract: $straps mesh straps below the pin layer obstructed (bare on: [lsort -unique $bare])"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
foreach model $::env(MODELS) {
  set label [file tail $model]
  set ok [expr {![catch {read_liberty $model} message]}]
  if {$ok} {
    set ok [llength [get_lib_cells -quiet [file rootname $label]/csu]]
    set message "cell csu"
  }
  verdict $report $ok "$label: read ($message)"
}
close $report
