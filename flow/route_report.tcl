# ============================================================================
# route_report.tcl : slack and router checks of the routed layout
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DESIGN_DB)

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(DESIGN_SPEF)
}

set report [open $::env(REPORT) w]
foreach corner {slow fast} {
  puts $report [format "%-28s %10.1f" setup_wns_ps_$corner [worst_slack -max -corner $corner]]
  puts $report [format "%-28s %10.1f" setup_tns_ps_$corner [total_negative_slack -max -corner $corner]]
  puts $report [format "%-28s %10.1f" hold_wns_ps_$corner  [worst_slack -min -corner $corner]]
}

# Nets without wires, besides supplies and those of one pin
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts $report [format "%-28s %10d" unrouted_nets $unrouted]
close $report

report_checks -path_delay max -corner slow -digits 1 > $::env(REPORT).setup_slow
report_checks -path_delay min -corner fast -digits 1 > $::env(REPORT).hold_fast
