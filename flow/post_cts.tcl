# ============================================================================
# post_cts.tcl : SRAM clock taps, port budgets, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Arrivals are taken as the clock report takes them, the latest rising
# arrival at the slow corner without derates. The midpoint of early and late
# arrival read 5 ps less lead. The constraints read below restore the
# derates.
unset_timing_derate

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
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

proc nearest_sources {sources iterms} {
  lassign [centre_of $iterms] x y
  lsort -real -index 0 [lmap source $sources {
    lassign $source net sx sy
    list [expr {abs($sx - $x) + abs($sy - $y)}] {*}$source
  }]
}

proc move_tap {name net x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set tap   [$block findInst $name]
  set input [$tap findITerm A]
  $input disconnect
  $input connect $net
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tap setPlacementStatus PLACED
}

proc add_stage {ends x y} {
  get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $ends -location [list $x $y] \
                   -buffer_name sram_stage -net_name sram_stage_clk]
}

# How much earlier than the target the pins are
proc pins_error {pins target} {
  estimate_parasitics -placement
  expr {$target - [mean_arrival $pins]}
}

# Sizes each cell in turn to bring the pins nearest the target, and returns
# what is left
proc trim_sizes {cells pins target} {
  set block [ord::get_db_block]
  foreach name $cells {
    set inst [$block findInst $name]
    set best ""
    foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
      $inst swapMaster [[ord::get_db] findMaster $size]
      set error [pins_error $pins $target]
      if {$best eq "" || abs($error) < abs([lindex $best 1])} {
        set best [list $size $error]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  }
  lindex $best 1
}

set block [ord::get_db_block]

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
set register_mean [mean_arrival $registers]
set tap_target [expr {$register_mean - $::env(CTS_SRAM_LEAD)}]
puts [format "Register mean arrival %.1f ps, SRAM tap target %.1f ps (slow)" $register_mean $tap_target]

# A tap is a sibling of one sink of the ungated tree (a buffer, a unit
# clock gate or a register) and stands next to it. Each tap still makes
# the sinks of its net about 0.7 ps later, so a net takes four taps at most.
# Sinks later than 60 ps before the target are of no use, since tap and
# leaf alone take that long.
set sources {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[arrival [pin_of $iterm]] < $tap_target - 60.0} {
      lassign [centre_of [list $iterm]] x y
      lappend sources [list $net $x $y]
    }
  }
}

# Leaves and taps
# Each SRAM gets a BUFx8 leaf at its clock pins, since a 25 fF pin at the
# end of a long wire is slow (a BUFx4 took 76 ps into one pin at the slow
# corner). The clip store's six leaves are spread over 100 um, so a BUFx12f
# at their centre drives them.
set groups    {}
set tap_cells {}
dict for {group iterms} $tap_groups {
  lassign [centre_of $iterms] x y
  lassign [lindex [nearest_sources $sources $iterms] 0] distance net sx sy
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
    lappend leaves [get_full_name $leaf]
  }
  set ends [lmap leaf $leaves {get_pins $leaf/A}]
  lappend tap_cells {*}$leaves

  if {[llength $leaves] > 1} {
    set driver [get_full_name [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $ends \
                  -location [list $x $y] -buffer_name sram_driver -net_name sram_driver_clk]]
    set ends [get_pins $driver/A]
    lappend tap_cells $driver
  }
  set tap [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $ends \
             -location [list $sx $sy] -buffer_name sram_tap -net_name sram_clk]]
  lappend tap_cells $tap
  dict set groups $group [list [lmap iterm $iterms {pin_of $iterm}] $ends $tap {} $x $y]
}

# Source nets
# The sinks near an SRAM arrive 30 to 50 ps apart, and few early ones lie
# near the north and east edges, so each group measures its pins with the
# tap on each of the six nearest nets with room and takes the one that
# leaves least to make up. A micron of tap wire counts as 0.1 ps, because
# long wires move most when routed, and a 20 ps stage as 5 ps, so that
# early nets are left to the groups that need them. The groups latest on
# their nearest net choose first.
estimate_parasitics -placement
set order {}
dict for {group chain} $groups {
  lappend order [list [expr {$tap_target - [mean_arrival [lindex $chain 0]]}] $group]
}
set tap_nets {}
foreach entry [lsort -real -index 0 $order] {
  set group [lindex $entry 1]
  lassign [dict get $groups $group] pins ends tap stages x y
  set candidates {}
  foreach source [nearest_sources $sources [dict get $tap_groups $group]] {
    set net [lindex $source 1]
    if {[dict exists $tap_nets [$net getName]] && [llength [dict get $tap_nets [$net getName]]] >= 4} {
      continue
    }
    if {[lsearch -exact -index 1 $candidates $net] < 0} {
      lappend candidates $source
    }
    if {[llength $candidates] == 6} {
      break
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 921 "No ungated clock net has room for the tap of $group"
  }

  set best ""
  foreach candidate $candidates {
    lassign $candidate distance net sx sy
    move_tap $tap $net $sx $sy
    set error  [pins_error $pins $tap_target]
    set stages [expr {max(0, round($error / 20.0))}]
    set cost   [expr {abs($error - 20.0 * $stages) + 5.0 * $stages + 0.1 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $candidate]
    }
  }
  lassign [lindex $best 1] distance net sx sy
  move_tap $tap $net $sx $sy
  dict lappend tap_nets [$net getName] $group
  dict set groups $group [list $pins $ends $tap {} $x $y [$net getName] $distance]
}
detailed_placement

# Stages and sizes
# Taps on one net move each other and the registers, so the rest is made
# up on the legal placement against the mean as the taps leave it. A BUFx4
# stage ahead of the leaves is added, or taken out, only where that brings
# the pins nearer the target once tap and stages are sized again.
foreach pass {1 2} {
  estimate_parasitics -placement
  set tap_target [expr {[mean_arrival $registers] - $::env(CTS_SRAM_LEAD)}]
  dict for {group chain} $groups {
    lassign $chain pins ends tap stages x y
    set error [trim_sizes [list $tap {*}$stages] $pins $tap_target]
    while {$error > 0.0} {
      set stage [add_stage $ends $x $y]
      set stage_error [trim_sizes [list $tap {*}$stages $stage] $pins $tap_target]
      if {abs($stage_error) >= abs($error)} {
        remove_buffers [get_cells $stage]
        set error [trim_sizes [list $tap {*}$stages] $pins $tap_target]
        break
      }
      lappend stages $stage
      set error $stage_error
    }
    while {[llength $stages] && $error < 0.0} {
      remove_buffers [get_cells [lindex $stages end]]
      set fewer_error [trim_sizes [list $tap {*}[lrange $stages 0 end-1]] $pins $tap_target]
      if {abs($fewer_error) >= abs($error)} {
        set stages [lreplace $stages end end [add_stage $ends $x $y]]
        set error [trim_sizes [list $tap {*}$stages] $pins $tap_target]
        break
      }
      set stages [lrange $stages 0 end-1]
      set error $fewer_error
    }
    dict set groups $group [lreplace $chain 3 3 $stages]
  }
  detailed_placement
}
estimate_parasitics -placement

# Repair must neither size nor remove the taps
dict for {group chain} $groups {
  lappend tap_cells {*}[lindex $chain 3]
}
foreach name $tap_cells {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
}

set register_mean [mean_arrival $registers]
dict for {group chain} $groups {
  lassign $chain pins ends tap stages x y net distance
  puts [format "SRAM tap %-40s %6.1f ps from the register mean (slow), %s on %s %.0f um away, %d stages" \
          $group [expr {[mean_arrival $pins] - $register_mean}] \
          [[[$block findInst $tap] getMaster] getName] $net $distance [llength $stages]]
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
