# ============================================================================
# clock_slew.tcl : clock network slews against the SDC clock-path limit
# ============================================================================
# openroad -no_init -exit clock_slew.tcl, with DEF_FILE, MODE, SDC_FILES,
# MACRO_CELLS, REPORT and optionally SPEF_SLOW and SPEF_FAST in the environment

namespace eval clock_slew {
  variable limits {}
  variable platform $::env(FLOW_HOME)/platforms/asap7
  variable summary [open $::env(REPORT).summary w]
}

# Summary lines go to the terminal and beside the report
proc clock_slew::say {text} {
  variable summary
  puts $text
  puts $summary $text
  flush $summary
}

# ----------------------------------------------------------------------------
# Limits as the SDC sets them
# ----------------------------------------------------------------------------
# set_max_transition is wrapped before the SDC is read, so that each
# -clock_path limit is seen with the clocks it names, however the SDC builds
# its arguments.
proc clock_slew::record_limit {arguments} {
  variable limits
  set transitions {}
  set values {}
  foreach argument $arguments {
    switch -- $argument {
      -clock_path - -data_path {}
      -rise { lappend transitions rise }
      -fall { lappend transitions fall }
      default { lappend values $argument }
    }
  }
  if {[llength $values] != 2} {
    error "set_max_transition $arguments: expected a value and objects"
  }
  lassign $values value objects
  if {![llength $transitions]} { set transitions {rise fall} }

  set clocks {}
  foreach object $objects {
    if {[catch {sta::object_type $object} type]} { set type "" }
    if {$type eq "Clock"} {
      lappend clocks [get_name $object]
    } else {
      # a design or other object limits every clock
      set clocks *
      break
    }
  }
  foreach clock $clocks {
    foreach transition $transitions {
      set key [list $clock $transition]
      if {![dict exists $limits $key] || $value < [dict get $limits $key]} {
        dict set limits $key $value
      }
    }
  }
}

rename ::sta::set_max_transition ::sta::set_max_transition_sdc
proc ::sta::set_max_transition {args} {
  if {"-clock_path" in $args} { clock_slew::record_limit $args }
  uplevel 1 [list ::sta::set_max_transition_sdc {*}$args]
}
catch {rename ::set_max_transition {}}
proc ::set_max_transition {args} { uplevel 1 [list ::sta::set_max_transition {*}$args] }

# The tightest limit of the clocks that reach a pin
proc clock_slew::pin_limit {clock_names transition} {
  variable limits
  set tightest ""
  foreach clock [concat $clock_names *] {
    set key [list $clock $transition]
    if {[dict exists $limits $key]} {
      set value [dict get $limits $key]
      if {$tightest eq "" || $value < $tightest} { set tightest $value }
    }
  }
  return $tightest
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
proc clock_slew::read_design {} {
  variable platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::env(MACRO_CELLS) {
    read_lef $platform/lef/$macro.lef
  }

  # Timing arcs that the kit's Liberty puts on output pins are dropped
  suppress_message STA 1212

  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach flavour {LVT RVT SLVT} {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                               SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner \
          $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
      }
    }
    foreach macro $::env(MACRO_CELLS) {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }

  read_def $::env(DEF_FILE)
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    return "from SPEF"
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  return "estimated from placement"
}

# ----------------------------------------------------------------------------
# Clock network pins
# ----------------------------------------------------------------------------
proc clock_slew::pin_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set cell [$pin instance]
  set name [get_name [get_lib_cells -of_objects $cell]]
  set port [$pin liberty_port]
  if {$name in $::env(MACRO_CELLS) || [get_property $cell is_macro]} { return macro }
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} { return buffer }
  if {$port ne "NULL" && [get_property $port is_register_clock]} { return sink }
  return logic
}

# Pins that each clock reaches, from its sources forward through every cell
# output that stays in the clock network
proc clock_slew::clock_network {} {
  set reach {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pending [get_property $clock sources]
    set seen {}
    while {[llength $pending]} {
      set pin [lindex $pending end]
      set pending [lreplace $pending end end]
      set key [get_full_name $pin]
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      dict set reach $key pin $pin
      dict lappend reach $key clocks $name

      if {[$pin is_driver]} {
        set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
        if {$net eq "NULL"} continue
        foreach load [get_pins -of_objects $net] {
          if {[$load is_load]} { lappend pending $load }
        }
      } elseif {![$pin is_top_level_port]} {
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
          if {[sta::is_clock $output]} { lappend pending $output }
        }
      }
    }
  }
  return $reach
}

proc clock_slew::slew {pin transition scene} {
  set worst ""
  foreach vertex [$pin vertices] {
    set text [$vertex slew_scenes_string $transition [list $scene] max 0 3]
    if {[string is double -strict $text] && ($worst eq "" || $text > $worst)} {
      set worst $text
    }
  }
  return $worst
}

proc clock_slew::main {} {
  variable limits
  set mode $::env(MODE)
  set parasitics [read_design]
  sta::find_timing
  set scenes [sta::scenes]

  set network [clock_network]
  if {![dict size $network]} {
    error "no pin of the clock network was found"
  }

  set report [open $::env(REPORT) w]
  puts $report "# mode $mode, parasitics $parasitics"
  puts $report "# pin kind clocks [join $scenes { }] (ps, worse of rise and fall)"

  set worst {}
  set over {}
  set missing 0
  set counts {}
  dict for {name entry} $network {
    set pin [dict get $entry pin]
    set clocks [lsort -unique [dict get $entry clocks]]
    set kind [pin_kind $pin]
    dict incr counts $kind
    set columns {}
    foreach corner $scenes {
      set scene $corner
      foreach transition {rise fall} {
        set value [slew $pin $transition $scene]
        if {$value eq ""} { incr missing; continue }
        set key [list $corner $kind]
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value $name]
        }
        set limit [pin_limit $clocks $transition]
        if {$limit ne "" && $value > $limit} {
          lappend over [list $value $limit $corner $transition $name $kind]
        }
      }
      lappend columns [expr {max([slew_or_zero $pin rise $scene], [slew_or_zero $pin fall $scene])}]
    }
    puts $report "$name $kind {$clocks} [join $columns { }]"
  }
  close $report

  # Summary
  say "Clock network of $::env(DEF_FILE), mode $mode, parasitics $parasitics"
  say [format "  %-7s %-8s %7s %10s  %s" corner kind pins "worst ps" "worst pin"]
  foreach key [lsort [dict keys $worst]] {
    lassign $key corner kind
    lassign [dict get $worst $key] value name
    say [format "  %-7s %-8s %7d %10.1f  %s" $corner $kind [dict get $counts $kind] $value $name]
  }
  if {$missing} {
    say "CLOCK SLEW ERROR: $missing slews were not computed"
    return 2
  }

  if {![dict size $limits]} {
    say "No set_max_transition -clock_path in the SDC of mode $mode: the clock network has no slew limit to meet"
    return 0
  }
  dict for {key value} $limits {
    lassign $key clock transition
    say "Limit of mode $mode: $value ps on $transition at clock [expr {$clock eq "*" ? "all" : $clock}]"
  }
  if {[llength $over]} {
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 24] {
      lassign $entry value limit corner transition name kind
      say [format "CLOCK SLEW FAIL: %s (%s) %s %.1f ps at %s, limit %.1f" $name $kind $transition $value $corner $limit]
    }
    say "CLOCK SLEW FAIL: [llength $over] slews over the limit in mode $mode"
    return 1
  }
  say "CLOCK SLEW PASS: [dict size $network] clock network pins within the limit in mode $mode"
  return 0
}

proc clock_slew::slew_or_zero {pin transition scene} {
  set value [slew $pin $transition $scene]
  expr {$value eq "" ? 0.0 : $value}
}

if {[catch {clock_slew::main} status]} {
  clock_slew::say "CLOCK SLEW ERROR: $status"
  exit 2
}
exit $status
