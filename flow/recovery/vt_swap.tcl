# ============================================================================
# vt_swap.tcl : threshold voltage traded for slack on the routed layout
# ============================================================================

# Repair reaches for SLVT and LVT cells on paths that later gain slack, and
# an SLVT cell draws about one and a half times the internal power of its
# RVT twin at each edge. Each cell with slack to spare moves to a slower
# flavour of the same footprint, so no wire changes. A round swaps every
# cell above its slack threshold and then takes back each swapped cell
# that ends up below the margin, until none does. Clock tree cells, clock
# gates and registers keep their flavour: a register's clock pin load moves
# the register mean, from which the port delays count.

set vt_margin     $::env(VT_SWAP_MARGIN)
set vt_allowance  $::env(VT_SWAP_ALLOWANCE)
set vt_steps      $::env(VT_SWAP_STEPS)

proc vt_twin {master flavour} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavour" name
  [ord::get_db] findMaster $name
}

# The timer makes the swap, so that it also times the drivers' new loads
proc vt_swap_cell {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    return $flavour
  }
  return ""
}

proc vt_cell_slack {inst} {
  set worst 1.0e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of the clock network and registers
proc vt_clock_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* $name] || [string match sram_* $name] || [regexp {^(ICG|SDF|DFF|DHL|DLL|ASYNC)} $master]} {
      dict set cells $name 1
    }
  }
  return $cells
}

# A swapped cell loads its driver more, so the slack of the nets that feed
# it counts as well as that of its outputs
proc vt_entry_slack {inst} {
  set worst [vt_cell_slack $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
                      -filter "direction == output"] {
      set slack [get_property $driver slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc vt_swap_round {from to threshold margin skip} {
  set chosen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[vt_of $master] ne $from || [$master isFiller] || [$master getType] ne "CORE"} continue
    if {[dict exists $skip [$inst getName]] || [$inst isDoNotTouch]} continue
    set twin [vt_twin $master $to]
    if {$twin ne "NULL" && [vt_cell_slack $inst] >= $threshold} {
      lappend chosen [list $inst $master $twin]
    }
  }
  foreach entry $chosen {
    lassign $entry inst master twin
    vt_swap_cell $inst $twin
  }

  # Swaps that left their cell or its drivers below the margin go back, all
  # at once, until none is left
  set taken_back {}
  set pending $chosen
  while {1} {
    set failing {}
    set kept {}
    foreach entry $pending {
      if {[vt_entry_slack [lindex $entry 0]] < $margin} {
        lappend failing $entry
      } else {
        lappend kept $entry
      }
    }
    if {![llength $failing]} break
    foreach entry $failing {
      lassign $entry inst master
      vt_swap_cell $inst $master
      lappend taken_back [$inst getName]
    }
    set pending $kept
  }
  list $pending $taken_back
}

proc vt_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [vt_of [$inst getMaster]]
    if {$flavour ne "" && [[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isFiller]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# The worst slew in ps on the nets that a cell drives, at its pins and at
# those of its loads
proc vt_net_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set skip [vt_clock_cells]
set vt_start [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set vt_start [$inst getName] [$inst getMaster]
}
set start_setup [worst_slack -max]
# The take-back misses a little: on route-rel13 a step could still lower
# the worst path by up to 1.1 ps after it (from 4.73 to 3.65 ps), through
# no swapped cell on that path or on its nets
set floor [expr {min($start_setup, $vt_margin) - $vt_allowance}]
puts [format "VT swap start: setup %.1f ps, hold %.1f ps, %s" $start_setup [worst_slack -min] [vt_mix]]
foreach {from to threshold} $vt_steps {
  lassign [vt_swap_round $from $to $threshold $vt_margin $skip] kept taken_back
  foreach name $taken_back {
    dict set skip $name 1
  }

  # A round that still leaves a path below the floor is undone
  set setup [worst_slack -max]
  if {$setup < $floor} {
    foreach entry $kept {
      lassign $entry inst master
      vt_swap_cell $inst $master
    }
    puts [format "VT swap %-2s to %-2s above %5.1f ps: undone, setup fell to %.2f ps, below %.2f ps" \
      $from $to $threshold $setup $floor]
    continue
  }
  puts [format "VT swap %-2s to %-2s above %5.1f ps: %6d cells, %5d taken back; setup %.1f ps, hold %.1f ps" \
    $from $to $threshold [llength $kept] [llength $taken_back] [worst_slack -max] [worst_slack -min]]
}
# A slower flavour drives its wire with a slower edge. On route-rel13 four
# HB1xp67 repair buffers, swapped from SLVT to RVT, drove 52 to 62 um of
# wire with up to 0.363 ns at the slow corner in sign-off, over the cells'
# limit of 0.32 ns. Each swapped cell whose nets come above the stage's
# slew ceiling goes back to the flavour that it had. The stage's timer
# reads these slews above sign-off's (378.7 against 362.6 ps at the worst
# pin), so the ceiling errs on the safe side.
set vt_slew_ceiling $::env(VT_SWAP_SLEW_PS)
set slew_back 0
set slew_worst 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $vt_start $name] || [dict get $vt_start $name] eq [$inst getMaster]} continue
  set slew [vt_net_slew $inst]
  if {$slew > $vt_slew_ceiling} {
    vt_swap_cell $inst [dict get $vt_start $name]
    incr slew_back
    set slew_worst [expr {max($slew_worst, $slew)}]
  }
}
puts [format "VT swap slew: %d swapped cells over %.0f ps taken back (worst %.1f ps); %d slew violations in the stage's timer" \
  $slew_back $vt_slew_ceiling $slew_worst [sta::max_slew_violation_count]]
puts [format "VT swap end: setup %.1f ps, hold %.1f ps, %s" [worst_slack -max] [worst_slack -min] [vt_mix]]
