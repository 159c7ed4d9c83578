# ============================================================================
# handoff_sdc.tcl : one mode's constraints, resolved on the routed layout
# ============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DESIGN_DB)

# The SDC is read before the parasitics, as in the flow's own timing of the
# routed layout, so that each port budget takes the same reference register
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

foreach corner $corners {
  read_spef -corner $corner $::env(DESIGN_SPEF)
}

set report [open $::env(REPORT) w]
foreach corner $corners {
  puts $report [format "%-20s %10.3f" setup_wns_ps_$corner [worst_slack -max -corner $corner]]
  puts $report [format "%-20s %10.3f" hold_wns_ps_$corner  [worst_slack -min -corner $corner]]
}
close $report

# ----------------------------------------------------------------------------
# Standalone file
# ----------------------------------------------------------------------------
# write_sdc gives numbers for every variable and names each port's reference
# register. Its driving cells name the library of the first corner, which
# the other corners do not load, so the library is dropped.
write_sdc -digits 4 $::env(SDC_OUT).full

set handle [open $::env(SDC_OUT).full]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

set handle [open $::env(SDC_OUT) w]
puts -nonewline $handle $text
close $handle
file delete $::env(SDC_OUT).full
