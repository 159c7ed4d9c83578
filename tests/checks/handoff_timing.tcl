# ============================================================================
# handoff_timing.tcl : worst slack of the netlist under one SDC
# ============================================================================
# sta -no_init -exit handoff_timing.tcl, with NETLIST, SDC_FILE, SPEF,
# CORNERS, each corner's LIB_FILES, REPORT and, for the committed SDC,
# COMMITTED=1 in the environment. The layout tool takes DESIGN_DB in place
# of NETLIST.

set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
if {[info exists ::env(DESIGN_DB)]} {
  read_db $::env(DESIGN_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design csu
}

# The committed SDC follows the tree only once told that it is built. As in
# the flow's timing of the routed layout, it is read before the parasitics.
puts "handoff sdc: reading $::env(SDC_FILE)"
if {[info exists ::env(COMMITTED)] && $::env(COMMITTED)} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC_FILE)
}
puts "handoff sdc: read"

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

set report [open $::env(REPORT) w]
puts $report [format "%-20s %10d" instances [llength [get_cells *]]]
foreach corner $corners {
  puts $report [format "%-20s %10.3f" setup_wns_ps_$corner [worst_slack -max -corner $corner]]
  puts $report [format "%-20s %10.3f" hold_wns_ps_$corner  [worst_slack -min -corner $corner]]
}
close $report
