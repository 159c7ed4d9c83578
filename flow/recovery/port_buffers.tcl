# ============================================================================
# port_buffers.tcl : each input port reaches one buffer of its own
# ============================================================================

# The specification puts a buffer between each port and the block's logic.
# The placement stage buffers every port, but later steps may rebuild the
# cone behind one: on route-rel13 the buffer behind ras_ready became an
# inverter in the timed global placement, and the placement repair then
# folded that into the AO21x2 behind it. So, after the last repair of the
# routed layout, an input port whose net reaches anything else than one
# buffer or inverter gets a buffer at its pin, which is placed, routed and
# timed here. Sign-off takes an inverter as a port's repeater too: on
# route-rel13 inputs whose one load was an inverter of the setup repair
# (tri_data[40] and scan_in[2] among them) passed.

set port_buffer_cell $::env(PORT_BUFFER_CELL)

proc port_buffer_is_repeater {inst} {
  regexp {^(BUF|HB|INV)[0-9a-z]*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]
}

set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT"} continue
  if {[$net getSigType] eq "CLOCK"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [port_buffer_is_repeater [[lindex $loads 0] getInst]]} continue
  if {[llength $loads] == 0} continue
  lappend unbuffered $bterm
}
puts "PORT BUFFERS: [llength $unbuffered] input ports without a repeater of their own"

if {[llength $unbuffered]} {
  set before [eco_snapshot]
  global_route -start_incremental
  set touched [dict create]
  foreach bterm $unbuffered {
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
                  -location [list $x $y] -buffer_name port_buffer]
    puts "PORT BUFFERS: [$bterm getName] -> [get_full_name $buffer] ($port_buffer_cell) -> [join $names { }]"
    dict set touched [$net getName] $net
  }
  detailed_placement
  check_placement
  # the port's net keeps its name and loses its loads to the new net
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  eco_route_touched $before
  eco_extract 5_2_route_port_buffers
  eco_report "port buffers"
}
