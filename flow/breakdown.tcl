# ============================================================================
# breakdown.tcl : hold buffers by path class, clock tree figures
# ============================================================================

set corner $::env(CORNER)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(DESIGN_DB)
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DESIGN_SPEF)

# Arrivals of the tree itself, without the OCV derates
unset_timing_derate

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
set passing {^(BUF|HB|INV)}

proc line {report name value} {
  puts $report [format "%-44s %12s" $name $value]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Hold buffers by path class
# ----------------------------------------------------------------------------
# Every pin behind the buffer and the buffers and inverters after it is an
# end. A gate's input counts as functional, because a shift path never
# passes logic.
proc end_classes {inst} {
  set classes {}
  set queue [list [[$inst getFirstOutput] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[llength [$net getBTerms]]} { lappend classes "to ports" }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        lappend classes "into SRAM"
      } elseif {[regexp $::passing [$master getName]]} {
        lappend queue [[$load getFirstOutput] getNet]
      } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend classes "scan shift"
      } else {
        lappend classes functional
      }
    }
  }
  return [lsort -unique $classes]
}

# Up through buffers and inverters, whose input is A in this library
proc from_port {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp $::passing [master_of $driver]]} { return 0 }
    set inst $driver
  }
}

proc hold_loads {inst} {
  set loads {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^hold\d+$} [[$iterm getInst] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

array set hold_classes {}
set holds 0
set fed 0
set heads {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  incr holds

  set class [join [end_classes $inst] " and "]
  if {$class eq ""} { error "hold buffer [$inst getName] drives nothing" }
  if {$class eq "functional"} {
    set class [expr {[from_port $inst] ? "functional, from ports" : "functional, from the core"}]
  }
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![info exists hold_classes($class)]} { set hold_classes($class) {0 0.0} }
  lassign $hold_classes($class) count total
  set hold_classes($class) [list [incr count] [expr {$total + $area}]]

  # Chains: a hold buffer that feeds another one directly
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set fed_by_hold [expr {$driver ne "NULL" && [regexp {^hold\d+$} [[$driver getInst] getName]]}]
  incr fed $fed_by_hold
  if {!$fed_by_hold && [llength [hold_loads $inst]]} { lappend heads $inst }
}

puts $report "hold buffers by path class: count, area in um2"
line $report "hold buffers" $holds
foreach class [lsort [array names hold_classes]] {
  lassign $hold_classes($class) count area
  puts $report [format "%-44s %12d %10.1f" "  $class" $count $area]
}

# Chain length, from each head through the hold buffers that it feeds
set longest 0
foreach head $heads {
  set length 1
  set loads [hold_loads $head]
  while {[llength $loads]} {
    incr length
    set loads [hold_loads [lindex $loads 0]]
  }
  set longest [expr {max($longest, $length)}]
}
line $report "hold buffers fed by a hold buffer" $fed
line $report "hold buffers in chains" [expr {$fed + [llength $heads]}]
line $report "hold chains" [llength $heads]
line $report "longest hold chain" $longest

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Levels count the buffers between the port and the buffer. Clock gates
# pass the clock on and are not counted.
foreach {clock port} {core_clk clk apb_clk pclk} {
  puts $report "\n$clock tree, $corner corner"
  array unset levels
  array set levels {}
  set wire_dbu 0
  set gates 0
  set sinks 0
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr wire_dbu [$wire getLength] }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [master_of $load]
      if {[regexp $passing $master]} {
        if {![info exists levels($level)]} { set levels($level) 0 }
        incr levels($level)
        lappend queue [list [[$load getFirstOutput] getNet] [expr {$level + 1}]]
      } elseif {[string match ICG* $master]} {
        incr gates
        lappend queue [list [[$load getFirstOutput] getNet] $level]
      } else {
        incr sinks
      }
    }
  }
  set buffers 0
  foreach level [lsort -integer [array names levels]] {
    line $report "  buffers at level $level" $levels($level)
    incr buffers $levels($level)
  }
  line $report "${clock}_buffers" $buffers
  line $report "${clock}_clock_gates" $gates
  line $report "${clock}_sink_pins" $sinks
  line $report "${clock}_wire_um" [format %.0f [ord::dbu_to_microns $wire_dbu]]

  set arrivals {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} { error "$clock reaches no register" }
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  set sorted [lsort -real $arrivals]
  set mean [expr {$sum / [llength $arrivals]}]
  line $report "${clock}_registers" [llength $arrivals]
  line $report "${clock}_insertion_mean_ps" [format %.1f $mean]
  line $report "${clock}_insertion_min_ps" [format %.1f [lindex $sorted 0]]
  line $report "${clock}_insertion_max_ps" [format %.1f [lindex $sorted end]]
  line $report "${clock}_spread_ps" [format %.1f [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  if {[llength $srams]} {
    set sorted [lsort -real $srams]
    line $report "${clock}_sram_pins" [llength $srams]
    line $report "${clock}_sram_insertion_min_ps" [format %.1f [lindex $sorted 0]]
    line $report "${clock}_sram_insertion_max_ps" [format %.1f [lindex $sorted end]]
  }
}

close $report
