# ============================================================================
# place_report.tcl : timing, area and congestion of a placed layout
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DESIGN_DB)
read_sdc $::env(DESIGN_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report [format "%-24s %10.1f" setup_wns_ps [worst_slack -max]]
puts $report [format "%-24s %10.1f" setup_tns_ps [total_negative_slack -max]]
puts $report [format "%-24s %10.1f" hold_wns_ps  [worst_slack -min]]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0.0
set macros 0.0
set count 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cells [expr {$cells + $area}]
    incr count
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}
puts $report [format "%-24s %10d" cells $count]
puts $report [format "%-24s %10.0f" cell_area_um2 $cells]
puts $report [format "%-24s %10.0f" core_area_um2 $core_area]
puts $report [format "%-24s %10.1f" utilization_pct [expr {100.0 * ($cells + $macros) / $core_area}]]
puts $report [format "%-24s %10.1f" slvt_share_pct [expr {100.0 * $slvt / $count}]]
close $report

# Congestion from a trial global route of a copy
check_routability -allow_congestion -report_file $::env(REPORT).congestion
