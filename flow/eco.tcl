# ============================================================================
# eco.tcl : hold repair on the routed layout, extracted parasitics
# ============================================================================

# Runs after detailed routing. The repair after the clock tree works on
# estimated wires, and routing can take a few ps of setup from the
# datapath at the slow corner and of hold from the input ports' scan paths
# at the fast corner. Here the routed wires are extracted, the misses are
# repaired, and only the touched nets are routed again.

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %-7s %-5s setup %8.1f ps  hold %8.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Places and masters of every cell, to find the cells that an edit moves or
# changes
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# New, moved or resized cells: their nets lose their wires and are routed
# again
proc eco_route_touched {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now  [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets routed again"

  global_route -end_incremental
  # the stage's own router settings, as the first pass used them
  detailed_route {*}$::all_args
}

define_process_corner -ext_model_index 0 X
eco_extract 5_2_route_extracted
eco_report before

# ----------------------------------------------------------------------------
# 1. Setup and hold
# ----------------------------------------------------------------------------
set setup_target $::env(ECO_SETUP_MARGIN)
set hold_target  $::env(ECO_HOLD_MARGIN)
set setup_worst  [worst_slack -max]
set hold_worst   [worst_slack -min]
if {$setup_worst >= $setup_target && $hold_worst >= $hold_target} {
  puts [format "ECO: setup %.1f ps and hold %.1f ps meet their margins, nothing to repair" \
    $setup_worst $hold_worst]
} else {
  set before [eco_snapshot]
  global_route -start_incremental
  if {$setup_worst < $setup_target} {
    repair_timing -setup -setup_margin $setup_target
  }
  if {[worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target -setup_margin 0
  }
  detailed_placement
  check_placement
  eco_route_touched $before
  eco_extract 5_2_route_eco
  eco_report after
}

# ----------------------------------------------------------------------------
# 2. Clock arrivals on the repaired wires
# ----------------------------------------------------------------------------
# The tree keeps every register within 30 ps of the register mean, and each
# SRAM clock pin 40 +- 20 ps ahead of it (Floorplan, Clock tree). The tree
# is built on estimated wires and the repair above moves cells. On
# route-final6 one BUFx4 leaf, six registers 50 ps behind it over a long
# wire, put them 32.6 ps after the mean, and one SRAM tap stood 60.2 ps
# ahead. So the arrivals are measured once the repair is routed: a BUFx4 or
# BUFx8 leaf whose registers come more than 25 ps after the mean becomes a
# BUFx12f, and the tap of an SRAM clock pin more than 55 ps ahead is made
# one size smaller. A buffer in front of the SRAM pin was tried instead: a
# BUFx2 there took 65 ps and fast-corner hold into the SRAM fell from 13.5
# to 1.6 ps. The arrivals carry the SDC's 5% derates, which widen every
# deviation, so the thresholds err on the safe side.
set clock_late_ps  25.0
set sram_early_ps  [expr {$::env(CTS_SRAM_LEAD) + 15.0}]
set leaf_master    BUFx12f_ASAP7_75t_L
set smaller_tap    [dict create BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L]

proc clock_driver_cell {pin} {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  return [get_cells -of_objects $driver]
}

set register_pins {}
set sram_pins {}
set sum 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_pins [list $pin $arrival]
  } else {
    lappend register_pins [list $pin $arrival]
    set sum [expr {$sum + $arrival}]
  }
}
set register_mean [expr {$sum / max(1, [llength $register_pins])}]

set late_leaves [dict create]
foreach item $register_pins {
  lassign $item pin arrival
  if {$arrival - $register_mean <= $clock_late_ps} continue
  set cell [clock_driver_cell $pin]
  set master [get_property $cell ref_name]
  if {$master in {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}} {
    dict set late_leaves [get_full_name $cell] $master
  } else {
    puts [format "ECO: [get_full_name $pin] %.1f ps after the mean behind $master, left as it is" \
      [expr {$arrival - $register_mean}]]
  }
}
set early_taps [dict create]
foreach item $sram_pins {
  lassign $item pin arrival
  set lead [expr {$register_mean - $arrival}]
  if {$lead <= $sram_early_ps} continue
  set cell [clock_driver_cell $pin]
  set master [get_property $cell ref_name]
  if {[dict exists $smaller_tap $master]} {
    dict set early_taps [get_full_name $cell] $master
    puts [format "ECO: [get_full_name $pin] %.1f ps ahead of the mean behind tap [get_full_name $cell]" $lead]
  } else {
    puts [format "ECO: [get_full_name $pin] %.1f ps ahead of the mean behind $master, left as it is" $lead]
  }
}
puts [format "ECO: register mean %.1f ps; %d late leaf buffers; %d early SRAM taps" \
  $register_mean [dict size $late_leaves] [dict size $early_taps]]

if {[dict size $late_leaves] || [dict size $early_taps]} {
  set before [eco_snapshot]
  global_route -start_incremental
  dict for {name master} $late_leaves {
    replace_cell [get_cells $name] $leaf_master
    puts "ECO: leaf $name $master -> $leaf_master"
  }
  # the tap script marks its taps dont_touch
  dict for {name master} $early_taps {
    set cell [get_cells $name]
    unset_dont_touch $cell
    replace_cell $cell [dict get $smaller_tap $master]
    set_dont_touch $cell
    puts "ECO: tap $name $master -> [dict get $smaller_tap $master]"
  }
  detailed_placement
  check_placement
  eco_route_touched $before
  eco_extract 5_2_route_clock
  eco_report clock
}
