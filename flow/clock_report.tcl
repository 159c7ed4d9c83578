# ============================================================================
# clock_report.tcl : utilization, clock insertion, skew and SRAM lead
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(DESIGN_DB)
read_sdc $::env(DESIGN_SDC)
read_spef $::env(DESIGN_SPEF)

# Arrivals of the tree itself, without the OCV derates
unset_timing_derate

set report [open $::env(REPORT) w]
set failed 0

proc line {report name value target verdict} {
  puts $report [format "%-46s %8s   %-18s %s" $name $value $target $verdict]
  puts [format "%-46s %8s   %-18s %s" $name $value $target $verdict]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells  0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    set cells [expr {$cells + $area}]
  }
}
line $report utilization_pct [format %.1f [expr {100.0 * ($cells + $macros) / $core_area}]] "reported" ""

# ----------------------------------------------------------------------------
# Register and SRAM clock arrivals, slow corner
# ----------------------------------------------------------------------------
# Registers must lie within the tree's bound of the mean arrival, because the
# port budgets count from that mean. The SRAM clock pins are tapped ahead of
# the mean by the planned lead.
set bound_ps [expr {$::env(SKEW_BOUND_PS)}]
set lead_ps  [expr {$::env(SRAM_LEAD_PS)}]
set lead_tolerance_ps [expr {$::env(SRAM_LEAD_TOLERANCE_PS)}]

foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      line $report "unclocked [get_full_name $pin]" - "" FAIL
      set failed 1
      continue
    }
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams [list [get_full_name $pin] $arrival]
    } else {
      lappend registers $arrival
    }
  }
  set count [llength $registers]
  if {$count == 0} {
    line $report "${clock}_registers" 0 "at least 1" FAIL
    set failed 1
    continue
  }
  set sorted [lsort -real $registers]
  set sum 0.0
  foreach arrival $sorted { set sum [expr {$sum + $arrival}] }
  set mean  [expr {$sum / $count}]
  set early [lindex $sorted 0]
  set late  [lindex $sorted end]
  set deviation [expr {max($mean - $early, $late - $mean)}]
  set verdict [expr {$deviation <= $bound_ps ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }

  line $report "${clock}_registers" $count "" ""
  line $report "${clock}_insertion_min_ps" [format %.1f $early] "reported" ""
  line $report "${clock}_insertion_mean_ps" [format %.1f $mean] "reported" ""
  line $report "${clock}_insertion_max_ps" [format %.1f $late] "reported" ""
  line $report "${clock}_skew_ps" [format %.1f [expr {$late - $early}]] "reported" ""
  line $report "${clock}_from_mean_ps" [format %.1f $deviation] "at most $bound_ps" $verdict

  foreach sram [lsort -index 0 $srams] {
    lassign $sram name arrival
    set lead [expr {$mean - $arrival}]
    set verdict [expr {abs($lead - $lead_ps) <= $lead_tolerance_ps ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    line $report "lead $name" [format %.1f $lead] "$lead_ps +- $lead_tolerance_ps" $verdict
  }
}

close $report
if {$failed} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
