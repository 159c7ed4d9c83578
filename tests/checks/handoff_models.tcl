# ============================================================================
# handoff_models.tcl : Liberty models against the netlist's ports
# ============================================================================
# sta -no_init -exit handoff_models.tcl, with LIB_FILES, NETLIST, SDC_FILE,
# MODELS and REPORT in the environment

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design csu

set report [open $::env(REPORT) w]

proc verdict {report ok text} {
  puts $report "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

# ----------------------------------------------------------------------------
# What the SDC says of the ports
# ----------------------------------------------------------------------------
set handle [open $::env(SDC_FILE)]
set sdc [regsub -all {\\\n\s*} [read $handle] { }]
close $handle

set clock_ports {}
set held_ports {}
set hold_free_ports {}
foreach line [split $sdc \n] {
  if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]} $line -> port]} {
    lappend clock_ports $port
  } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $line -> port]} {
    lappend held_ports $port
  } elseif {[regexp {^set_false_path -hold\s+-from (.*)$} $line -> from]
            && ![regexp -- {-to|-through} $from]} {
    lappend hold_free_ports {*}[regexp -all -inline {get_ports \{(\S+)\}} $from]
  }
}
set hold_free_ports [lmap {match port} $hold_free_ports { set port }]

# Inputs whose net reaches no pin are not read by the block
set unread_ports {}
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    lappend unread_ports $name
  }
}
puts $report "clocks $clock_ports; held $held_ports; no hold check $hold_free_ports;\
  unread [llength $unread_ports]: $unread_ports"

# ----------------------------------------------------------------------------
# Each model
# ----------------------------------------------------------------------------
foreach model $::env(MODELS) {
  read_liberty $model
  set label [file tail $model]
  set cell [lindex [get_lib_cells -quiet [file rootname $label]/csu] 0]
  if {$cell eq ""} {
    verdict $report 0 "$label: no cell csu"
    continue
  }

  set directions {}
  set clocks {}
  foreach pin [get_lib_pins [file rootname $label]/csu/*] {
    set direction [get_property $pin direction]
    if {$direction in {input output}} { dict set directions [get_name $pin] $direction }
    if {[get_property $pin is_clock]} { lappend clocks [get_name $pin] }
  }

  set checks {}
  set outputs_with_arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set to [get_name [$arc_set to]]
    switch -- [$arc_set role] {
      setup - recovery { dict lappend checks $to setup }
      hold - removal   { dict lappend checks $to hold }
      "Reg Clk to Q" - combinational { lappend outputs_with_arcs $to }
    }
  }

  set missing {}
  set extra {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![dict exists $directions $name] || [dict get $directions $name] ne $direction} {
      lappend missing $name
    }
  }
  dict for {name direction} $directions {
    if {![llength [get_ports -quiet $name]]} { lappend extra $name }
  }
  verdict $report [expr {![llength $missing] && ![llength $extra]}] \
    "$label: pins match the [llength [get_ports *]] ports (missing: $missing; extra: $extra)"

  verdict $report [expr {[lsort $clocks] eq [lsort $clock_ports]}] "$label: clock pins $clocks"

  set both 0
  set setup_only {}
  set none {}
  set wrong {}
  foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set kinds [expr {[dict exists $checks $name] ? [lsort -unique [dict get $checks $name]] : {}}]
    if {$kinds eq {hold setup}} {
      incr both
    } elseif {$kinds eq {setup}} {
      lappend setup_only $name
      if {$name ni $hold_free_ports} { lappend wrong $name }
    } else {
      lappend none $name
      if {$name ni $held_ports && $name ni $unread_ports} { lappend wrong $name }
    }
  }
  verdict $report [expr {![llength $wrong]}] "$label: $both inputs with setup and hold,\
    setup only: $setup_only, none: [llength $none] (unexplained: $wrong)"

  set silent {}
  foreach port [get_ports * -filter "direction == output"] {
    if {[get_full_name $port] ni $outputs_with_arcs} { lappend silent [get_full_name $port] }
  }
  set outputs [llength [get_ports * -filter "direction == output"]]
  verdict $report [expr {![llength $silent]}] \
    "$label: [expr {$outputs - [llength $silent]}] of $outputs outputs with a clock-to-output arc (without: $silent)"
}
close $report
