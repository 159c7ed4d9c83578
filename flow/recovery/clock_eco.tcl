# ============================================================================
# clock_eco.tcl : late clock leaves brought forward on the routed layout
# ============================================================================

# The tree keeps every register within 30 ps of the register mean (Floorplan,
# Clock tree). It is balanced on estimated wires, and the router may lay a
# clock net far longer than the estimate: on route-rel13 the net from the
# clip engine's slot-11 clock gate to one of its three level-two buffers ran
# 261 um over M6 and M7, and that buffer's four leaves, 73 registers, came
# 38 to 43 ps after the mean where the tree builder had put them 2 ps before
# it. Release 1.1's routed step (eco.tcl) makes a late BUFx4 or BUFx8 leaf a
# BUFx12f, and leaves a late BUFx12f leaf as it is.
#
# Here, on the routed and extracted layout, after that step, each late
# leaf is brought forward by feeding one clock cell above it from the
# input net of that cell's driver, one level up, so that the cell's input
# comes about as early as its driver's. The cell is the highest of the
# leaf's buffers and clock gates whose registers the estimate then puts
# within the bound on both sides, so that one edit brings a whole late
# branch forward. One cell a round moves onto each net, and the driver
# must keep other loads. The cell may have no SRAM clock pin below it
# (their taps set the SRAM lead) and may not be held. In the build that
# first tried this with the lowest cell, five leaves of one level-two
# buffer moved onto its input net in one round, left that buffer without
# loads and made their new net late. A trial of this on a copy
# of route-rel13 took the latest register from 43.3 to 30.7 ps after the
# mean.
#
# Each level is 30 to 57 ps, often more than the spread below it allows.
# A late leaf that hangs directly on a clock gate is then split in two: a
# second buffer of its size, fed from the gate's net, takes the half of
# its registers on one side of the median along the longer side of their
# box, so each half drives half the load. In the build that tried it,
# three such leaves of one gate (26 to 40 registers, 30.7 to 32.1 ps late)
# came under 25 ps, while five leaves split behind one level-two buffer
# loaded that buffer's net, and all ten halves came 34 to 56 ps late. Larger buffers lost
# too, because their input loads the long net in front of them: a driver
# made one and two sizes larger took its late leaf from 27.0 to 27.6 and
# 32.1 ps, and three late leaves of one gate made larger took the latest
# register from 30.8 to 33.3 ps (BUFx16f) and 38.6 ps (BUFx24).
#
# The touched nets are routed again and extracted, and the next round
# measures anew. The arrivals carry the SDC's 5% derates, as in release
# 1.1's step.

set ::ceco_late_ps [expr {double($::env(CLOCK_ECO_LATE_PS))}]
set ::ceco_rounds  $::env(CLOCK_ECO_ROUNDS)
set ::ceco_split_min $::env(CLOCK_ECO_SPLIT_MIN)

# The clock input of a clock cell
proc ceco_clock_iterm {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# The cell that drives an input, or "" for a port or none
proc ceco_driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Register mean of core_clk; for each clock cell above a register, the
# latest and earliest of its registers against the mean, its parent, and
# whether an SRAM clock pin lies below it
proc ceco_measure {} {
  set arrivals {}
  set srams {}
  set sum 0.0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams $pin
      continue
    }
    lappend arrivals [list $pin $arrival]
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / max(1, [llength $arrivals])}]
  set block [ord::get_db_block]
  set parent [dict create]
  set range [dict create]
  set sram_below [dict create]
  set late -1.0e9
  set early 1.0e9
  foreach item $arrivals {
    lassign $item pin arrival
    set deviation [expr {$arrival - $mean}]
    set late  [expr {max($late, $deviation)}]
    set early [expr {min($early, $deviation)}]
    set inst [ceco_driver_inst [sta::sta_to_db_pin $pin]]
    while {$inst ne ""} {
      set cell [$inst getName]
      if {[dict exists $range $cell]} {
        lassign [dict get $range $cell] worst best
        dict set range $cell [list [expr {max($worst, $deviation)}] [expr {min($best, $deviation)}]]
      } else {
        dict set range $cell [list $deviation $deviation]
      }
      if {![dict exists $parent $cell]} {
        set clock_iterm [ceco_clock_iterm $inst]
        dict set parent $cell [expr {$clock_iterm eq "NULL" ? "" : [ceco_driver_inst $clock_iterm]}]
      }
      set inst [dict get $parent $cell]
    }
  }
  set lead_min 1.0e9
  set lead_max -1.0e9
  foreach pin $srams {
    set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
    set lead_min [expr {min($lead_min, $lead)}]
    set lead_max [expr {max($lead_max, $lead)}]
    set inst [ceco_driver_inst [sta::sta_to_db_pin $pin]]
    while {$inst ne ""} {
      set cell [$inst getName]
      if {[dict exists $sram_below $cell]} break
      dict set sram_below $cell 1
      if {![dict exists $parent $cell]} {
        set clock_iterm [ceco_clock_iterm $inst]
        dict set parent $cell [expr {$clock_iterm eq "NULL" ? "" : [ceco_driver_inst $clock_iterm]}]
      }
      set inst [dict get $parent $cell]
    }
  }
  return [list $mean $late $early $parent $range $sram_below $lead_min $lead_max]
}

proc ceco_ancestors {parent cell} {
  set list {}
  while {[dict exists $parent $cell]} {
    set up [dict get $parent $cell]
    if {$up eq ""} break
    set cell [$up getName]
    lappend list $cell
  }
  return $list
}

# A second buffer for the registers on one side of a leaf; returns the
# nets to route again
proc ceco_split {leaf} {
  set block [ord::get_db_block]
  set inst [$block findInst $leaf]
  set out [[$inst findITerm Y] getNet]
  set in  [[$inst findITerm A] getNet]
  set sinks {}
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap item $sinks {lindex $item 1}]]
  set ys [lsort -integer [lmap item $sinks {lindex $item 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

  # a net may not share its name with a cell in the written netlist
  set name "${leaf}_split"
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block "[string map {clkbuf_ clknet_} $leaf]_split"]
  $net setSigType CLOCK
  [$clone findITerm A] connect $in
  [$clone findITerm Y] connect $net
  set sx 0
  set sy 0
  foreach item $moved {
    lassign $item iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sx $x
    incr sy $y
  }
  $clone setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
  $clone setPlacementStatus PLACED
  puts "CLOCK ECO: leaf $leaf split, [llength $moved] of [llength $sinks] registers to $name"
  return [list $out $in $net]
}

proc ceco_round {round} {
  lassign [ceco_measure] mean late early parent range sram_below lead_min lead_max
  puts [format "CLOCK ECO round %d: register mean %.1f ps, latest %+.1f ps, earliest %+.1f ps, SRAM clock pins %.1f to %.1f ps ahead" \
    $round $mean $late $early $lead_min $lead_max]
  set block [ord::get_db_block]

  # Leaves whose registers come late, the latest first
  set leaves {}
  dict for {cell bounds} $range {
    lassign $bounds worst best
    if {$worst <= $::ceco_late_ps} continue
    set inst [$block findInst $cell]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    # a leaf drives registers: no clock cell below it
    set below 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} $master]} { set below 1 }
    }
    if {!$below} { lappend leaves [list $cell $worst] }
  }
  set leaves [lsort -real -decreasing -index 1 $leaves]

  set moves {}
  set splits {}
  set chosen [dict create]
  set drivers [dict create]
  foreach item $leaves {
    lassign $item leaf worst
    set choice ""
    foreach cell [concat [list $leaf] [ceco_ancestors $parent $leaf]] {
      set inst [$block findInst $cell]
      set driver [dict get $parent $cell]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      if {[dict exists $sram_below $cell] || [$inst isDoNotTouch]} continue
      set loads [llength [[[$driver findITerm Y] getNet] getITerms]]
      if {$loads < 3} continue
      set in_pin [get_pins $cell/[[[ceco_clock_iterm $inst] getMTerm] getName]]
      set gain [expr {[get_property $in_pin arrival_max_rise] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
      lassign [dict get $range $cell] hi lo
      set new_hi [expr {$hi - $gain}]
      set new_lo [expr {$lo - $gain}]
      if {$new_hi <= $::ceco_late_ps && $new_lo >= -$::ceco_late_ps} {
        set choice [list $cell [$driver getName] $lo $hi $new_lo $new_hi]
      }
    }
    if {$choice eq ""} {
      set sinks [expr {[llength [[[[$block findInst $leaf] findITerm Y] getNet] getITerms]] - 1}]
      set gate [dict get $parent $leaf]
      set related 0
      foreach other [dict keys $chosen] {
        if {$other in [ceco_ancestors $parent $leaf]} { set related 1 }
      }
      if {!$related && $gate ne "" && [string match ICG* [[$gate getMaster] getName]] && $sinks >= $::ceco_split_min && ![string match *_split $leaf] && ![dict exists $chosen $leaf]
          && [$block findInst "${leaf}_split"] eq "NULL"} {
        dict set chosen $leaf 1
        lappend splits $leaf
        puts [format "CLOCK ECO: leaf %s %+.1f ps, no cell above it can move up within the bound; %d registers split" \
          $leaf $worst $sinks]
      } else {
        puts [format "CLOCK ECO: leaf %s %+.1f ps, no cell above it can move up within the bound, left as it is" $leaf $worst]
      }
      continue
    }
    lassign $choice cell driver lo hi new_lo new_hi
    # one move a round on each branch and onto each net
    set related [dict exists $drivers $driver]
    foreach other [dict keys $chosen] {
      if {$other eq $cell || $other in [ceco_ancestors $parent $cell] || $cell in [ceco_ancestors $parent $other]} {
        set related 1
      }
    }
    if {$related} continue
    dict set chosen $cell 1
    dict set drivers $driver 1
    lappend moves [list $cell $driver]
    puts [format "CLOCK ECO: %s (registers %+.1f to %+.1f ps, for leaf %s) fed from the input net of %s, estimate %+.1f to %+.1f ps" \
      $cell $lo $hi $leaf $driver $new_lo $new_hi]
  }
  if {![llength $moves] && ![llength $splits]} {
    return 0
  }

  set before [eco_snapshot]
  global_route -start_incremental
  set rewired [dict create]
  foreach item $moves {
    lassign $item cell driver
    set iterm [ceco_clock_iterm [$block findInst $cell]]
    set old_net [$iterm getNet]
    set new_net [[[$block findInst $driver] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $new_net
    dict set rewired [$old_net getName] $old_net
    dict set rewired [$new_net getName] $new_net
  }
  foreach leaf $splits {
    foreach net [ceco_split $leaf] {
      dict set rewired [$net getName] $net
    }
  }
  global_connect
  detailed_placement
  check_placement
  dict for {name net} $rewired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  eco_route_touched $before
  eco_extract 5_2_route_clock_eco
  eco_report "clock $round"
  return [expr {[llength $moves] + [llength $splits]}]
}

for {set round 1} {$round <= $::ceco_rounds} {incr round} {
  if {[ceco_round $round] == 0} break
}
lassign [ceco_measure] mean late early parent range sram_below lead_min lead_max
puts [format "CLOCK ECO end: register mean %.1f ps, latest %+.1f ps, earliest %+.1f ps, SRAM clock pins %.1f to %.1f ps ahead" \
  $mean $late $early $lead_min $lead_max]
if {$late > $::ceco_late_ps || $early < -$::ceco_late_ps} {
  puts "CLOCK ECO: the registers end outside the bound of the step; the clock report of the layout judges them"
}

# The moved arrivals change the paths into and out of the moved registers:
# the misses are repaired as in release 1.1's routed step
set setup_worst [worst_slack -max]
set hold_worst  [worst_slack -min]
if {$setup_worst < $::env(ECO_SETUP_MARGIN) || $hold_worst < $::env(ECO_HOLD_MARGIN)} {
  set before [eco_snapshot]
  global_route -start_incremental
  if {$setup_worst < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
  }
  detailed_placement
  check_placement
  eco_route_touched $before
  eco_extract 5_2_route_clock_repair
  eco_report "clock repair"
}
