# ============================================================================
# hold_policy.tcl : hold repair mends misses and pads nothing else
# ============================================================================

# laypnr's hold repair also pads ends that meet the hold margin narrowly.
# After the clock tree of release 1.2 that padding took 3,000 of its 4,600
# hold buffers at global route (run route-rec2), so every later call of
# repair_timing in the stage mends only the ends that miss the margin.
if {[info commands layout_repair_timing] eq ""} {
  rename repair_timing layout_repair_timing

  proc repair_timing {args} {
    if {"-recover_power" ni $args} {
      lappend args -hold_missed_only
    }
    layout_repair_timing {*}$args
  }
}
