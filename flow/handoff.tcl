# ============================================================================
# handoff.tcl : DEF, netlists and abstract of the routed layout
# ============================================================================

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DESIGN_DB)

set block  [ord::get_db_block]
set name   [$block getName]
set out    $::env(HANDOFF_DIR)
set dbu    [$block getDbUnitsPerMicron]

write_def $out/$name.def

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fill, decap and tap cells have no timing view and stay out of the plain
# netlist. The one with supplies keeps them, as LVS wants every cell.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $out/$name.v
write_verilog -include_pwr_gnd $out/${name}_pg.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out/$name.lef.full

# The block's own routing obstructions mark the keep-out, which the parent
# needs for its sensors. The writer closes each used layer over the whole
# die, so its obstructions are replaced: the signal layers are closed around
# the keep-out, the supply mesh below the pin layer is given by its straps,
# and the pin layer by its pins alone.
set keepout {}
set keepout_layers {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL"} continue
  set box [$obstruction getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[llength $keepout] && $area ne $keepout} {
    error "the block's routing obstructions cover more than one area"
  }
  set keepout $area
  lappend keepout_layers [[$box getTechLayer] getName]
}
if {![llength $keepout]} {
  error "no routing obstruction of the block marks the keep-out"
}

set supply_layer ""
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "POWER"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { set supply_layer [[$box getTechLayer] getName] }
  }
}

set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

set signal_layers {}
set mesh_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_name [$layer getName]
  if {$layer_name eq $supply_layer} break
  if {[$layer getRoutingLevel] <= [$block getMaxRoutingLayer]} {
    lappend signal_layers $layer_name
  } else {
    lappend mesh_layers $layer_name
  }
}

proc rect_line {x0 y0 x1 y1} {
  global dbu
  format "     RECT  %s %s %s %s ;" {*}[lmap value [list $x0 $y0 $x1 $y1] {
    expr {double($value) / $dbu}
  }]
}

set obs {"  OBS"}
foreach layer_name $signal_layers {
  lappend obs "    LAYER $layer_name ;"
  if {$layer_name in $keepout_layers} {
    lappend obs [rect_line $die_x0 $die_y0 $keep_x0 $die_y1]
    lappend obs [rect_line $keep_x1 $die_y0 $die_x1 $die_y1]
    lappend obs [rect_line $keep_x0 $die_y0 $keep_x1 $keep_y0]
    lappend obs [rect_line $keep_x0 $keep_y1 $keep_x1 $die_y1]
  } else {
    lappend obs [rect_line $die_x0 $die_y0 $die_x1 $die_y1]
  }
}

foreach layer_name $mesh_layers {
  lappend obs "    LAYER $layer_name ;"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend obs [rect_line [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
lappend obs "  END"

set handle [open $out/$name.lef.full]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
set end   [string first "\n  END\nEND $name" $text]
if {$start < 0 || $end < 0} {
  error "no obstruction section in the written abstract"
}
set text [string replace $text $start+1 $end+6 "[join $obs \n]\n"]

set handle [open $out/$name.lef w]
puts -nonewline $handle $text
close $handle
file delete $out/$name.lef.full

puts "abstract: keep-out ([join [lmap value $keepout { expr {double($value) / $dbu} }] {, }]) um\
free on $keepout_layers; signal layers $signal_layers, mesh $mesh_layers, pins on $supply_layer"
