# ============================================================================
# hold_classes.tcl : hold slack of the endpoints by class
# ============================================================================

# Classes: the shift path into a scan flop's SI, any other register input,
# an SRAM input, an output port. Slack is the worst of the loaded corners.
proc hold_endpoint_classes {} {
  set classes [dict create shift {} register {} sram {} port {}]
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[string match */SI $name]} {
      dict lappend classes shift $pin
    } else {
      dict lappend classes register $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
        dict lappend classes sram [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  dict set classes port [all_outputs]
  return $classes
}

proc report_hold_classes {label} {
  set bins {0 5 10 15}
  puts [format "HOLD %-10s %-9s %7s %7s %7s %7s %7s %9s" $label class pins "<0" "<5" "<10" "<15" worst]
  dict for {class pins} [hold_endpoint_classes] {
    set counts [lrepeat [llength $bins] 0]
    set worst 1.0e9
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF"} continue
      set worst [expr {min($worst, $slack)}]
      set index 0
      foreach bin $bins {
        if {$slack < $bin} { lset counts $index [expr {[lindex $counts $index] + 1}] }
        incr index
      }
    }
    puts [format "HOLD %-10s %-9s %7d %7d %7d %7d %7d %9.1f" $label $class [llength $pins] {*}$counts $worst]
  }
}
