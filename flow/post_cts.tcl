# ============================================================================
# post_cts.tcl : SRAM clock taps, port budgets, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Midpoint of the early and late rising arrival of core_clk at a pin (ps)
proc core_clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_core_clock_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [core_clock_arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins]}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Groups: the clip store shares one tap, every other SRAM has its own
set tap_groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set group [expr {[string match {g_clipstore*} $name] ? "clipstore" : $name}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      dict lappend tap_groups $group $iterm
    }
  }
}

# Ungated nets of the core_clk tree, from the port down to the clock gates
# and registers. Only these may feed a tap, so that no SRAM is gated.
set tree_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      lappend tree_nets $out
      lappend queue $out
    }
  }
}

set registers [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins]
set register_mean [mean_core_clock_arrival $registers slow]
set tap_target [expr {$register_mean - $::env(CTS_SRAM_LEAD)}]
puts [format "Register mean arrival %.1f ps, SRAM tap target %.1f ps (slow)" $register_mean $tap_target]

# A tap is a sibling of one sink of the ungated tree (a buffer, a unit
# clock gate or a register): it shares the sink's net and stands next to
# it, so the tree sees one more small input and nothing else. Most of the
# registers lie behind the unit gates, so the gates themselves are the
# ungated sinks next to most SRAMs. Of the sinks within 30 um of the SRAM
# pins (60 um, or anywhere, where there are none), the one whose arrival
# plus the tap's own delay comes nearest the target is taken. The tap's
# delay is first guessed, then measured, and the choice made again.
set sources {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] ok x y
    lappend sources [list $net [core_clock_arrival $pin slow] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

proc best_source {sources target tap_delay x y} {
  foreach shared {0 1} {
    foreach reach {30 60 1000} {
      set best ""
      foreach source $sources {
        lassign $source net arrival sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$arrival eq "" || $distance > $reach || (!$shared && [dict exists $::tap_nets $net])} {
          continue
        }
        set cost [expr {abs($arrival + $tap_delay - $target) + 0.25 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net $sx $sy]
        }
      }
      if {$best ne ""} {
        return [lrange $best 1 3]
      }
    }
  }
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc centre_of {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {double($sum_x) / [llength $iterms] / $dbu}] [expr {double($sum_y) / [llength $iterms] / $dbu}]
}

proc move_tap {name net x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [$block findInst $name]
  set input [$inst findITerm A]
  set ::tap_nets [dict remove $::tap_nets [$input getNet]]
  dict set ::tap_nets $net $name
  $input disconnect
  $input connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Each SRAM gets a BUFx8 at its clock pins, since a 25 fF pin at the end
# of a long wire is slow (a BUFx4 took 76 ps into one pin at the slow
# corner). The tap, a BUFx4, drives these leaves alone, over a wire that
# carries a few fF. A tree net takes one tap at most: six taps on one net
# once made the registers behind it 20 ps late.
set taps {}
set tap_cells {}
set ::tap_nets {}
dict for {group iterms} $tap_groups {
  lassign [centre_of $iterms] x y
  lassign [best_source $sources $tap_target 70.0 $x $y] net sx sy
  dict set ::tap_nets $net $group
  foreach iterm $iterms {
    $iterm connect $net
  }
  set macro_iterms {}
  foreach iterm $iterms {
    dict lappend macro_iterms [[$iterm getInst] getName] $iterm
  }
  set leaves {}
  dict for {macro macro_pins} $macro_iterms {
    set leaf [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [lmap iterm $macro_pins {pin_of $iterm}] \
                -location [centre_of $macro_pins] -buffer_name sram_leaf -net_name sram_leaf_clk]
    lappend leaves [get_pins [get_full_name $leaf]/A]
    lappend tap_cells [get_full_name $leaf]
  }
  set tap [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $leaves -location [list $sx $sy] \
             -buffer_name sram_tap -net_name sram_clk]
  dict set taps $group [list [get_full_name $tap] [lmap iterm $iterms {pin_of $iterm}] $x $y]
  lappend tap_cells [get_full_name $tap]
}
detailed_placement
estimate_parasitics -placement

# Measured tap delay, then the choice again. Each net is tried once per tap,
# and the tap ends on the net that came nearest the target.
set tried {}
foreach round {1 2 3 4 5 6} {
  set moved 0
  dict for {group tap} $taps {
    lassign $tap name pins x y
    set input [[$block findInst $name] findITerm A]
    set arrival [mean_core_clock_arrival $pins slow]
    set error [expr {abs($arrival - $tap_target)}]
    dict set tried $group [$input getNet] [list $error [[$block findInst $name] getLocation]]
    if {$error < 5.0} {
      continue
    }
    set tap_delay [expr {$arrival - [core_clock_arrival [get_pins $name/A] slow]}]
    set untried {}
    foreach source $sources {
      if {![dict exists $tried $group [lindex $source 0]]} {
        lappend untried $source
      }
    }
    move_tap $name {*}[best_source $untried $tap_target $tap_delay $x $y]
    incr moved
  }
  detailed_placement
  estimate_parasitics -placement
  puts "SRAM taps moved in round $round: $moved"
  if {!$moved} {
    break
  }
}
dict for {group tap} $taps {
  lassign $tap name pins
  set input [[$block findInst $name] findITerm A]
  dict set tried $group [$input getNet] [list [expr {abs([mean_core_clock_arrival $pins slow] - $tap_target)}] {}]
  set best_error ""
  dict for {net entry} [dict get $tried $group] {
    lassign $entry error location
    if {$best_error eq "" || $error < $best_error} {
      lassign [list $error $net $location] best_error best_net best_location
    }
  }
  if {$best_net ne [$input getNet]} {
    lassign $best_location bx by
    move_tap $name $best_net [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]
  }
}
detailed_placement
estimate_parasitics -placement

# Repair must neither size nor remove the taps
foreach name $tap_cells {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
}
dict for {group tap} $taps {
  lassign $tap name pins
  puts [format "SRAM tap %-40s %6.1f ps from the register mean (slow)" $group \
          [expr {[mean_core_clock_arrival $pins slow] - $register_mean}]]
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which only
# the built tree gives, so the constraints are read again here
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
