# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================

set die_width [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# ----------------------------------------------------------------------------
# West: primitive assembly
# ----------------------------------------------------------------------------
set vertex_pins   [port_names {vtx_valid vtx_ready vtx_data[*]}]
set triangle_pins [port_names {tri_valid tri_ready tri_data[*]}]

set_io_pin_constraint -pin_names $vertex_pins   -region left:* -group -order
set_io_pin_constraint -pin_names $triangle_pins -region left:* -group -order

# ----------------------------------------------------------------------------
# East: rasterizer
# ----------------------------------------------------------------------------
set raster_pins [port_names {ras_valid ras_ready ras_data[*]}]

set_io_pin_constraint -pin_names $raster_pins -region right:* -group -order

# ----------------------------------------------------------------------------
# South: APB, clocks, resets and scan
# ----------------------------------------------------------------------------
# The clocks enter near the middle of the south edge, under the clip loop
set apb_pins   [port_names {apb_*}]
set clock_pins [port_names {clk rst_n pclk presetn}]
set scan_pins  [port_names {scan_en scan_mode scan_in[*] scan_out[*]}]

set apb_span   "[expr {0.20 * $die_width}]-[expr {0.44 * $die_width}]"
set clock_span "[expr {0.46 * $die_width}]-[expr {0.50 * $die_width}]"
set scan_span  "[expr {0.52 * $die_width}]-[expr {0.80 * $die_width}]"

set_io_pin_constraint -pin_names $apb_pins   -region bottom:$apb_span   -group -order
set_io_pin_constraint -pin_names $clock_pins -region bottom:$clock_span -group -order
set_io_pin_constraint -pin_names $scan_pins  -region bottom:$scan_span  -group -order

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
