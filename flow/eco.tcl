# ============================================================================
# eco.tcl : hold repair on the routed layout, extracted parasitics
# ============================================================================

# Runs after detailed routing. The repair after the clock tree works on
# estimated wires, and routing can take a few ps of setup from the
# datapath at the slow corner and of hold from the input ports' scan paths
# at the fast corner. Here the routed wires are extracted, the misses are
# repaired, and only the touched nets are routed again.

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %-7s %-5s setup %8.1f ps  hold %8.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

define_process_corner -ext_model_index 0 X
eco_extract 5_2_route_extracted
eco_report before

set setup_target $::env(ECO_SETUP_MARGIN)
set hold_target  $::env(ECO_HOLD_MARGIN)
set setup_worst  [worst_slack -max]
set hold_worst   [worst_slack -min]
if {$setup_worst >= $setup_target && $hold_worst >= $hold_target} {
  puts [format "ECO: setup %.1f ps and hold %.1f ps meet their margins, nothing to repair" \
    $setup_worst $hold_worst]
} else {
  set block [ord::get_db_block]

  # Places and masters before the repair, to find the cells that move or
  # change size
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  if {$setup_worst < $setup_target} {
    repair_timing -setup -setup_margin $setup_target
  }
  if {[worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target -setup_margin 0
  }
  detailed_placement
  check_placement

  # New, moved or resized cells: their nets lose their wires and are
  # routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets routed again"

  global_route -end_incremental
  # the stage's own router settings, as the first pass used them
  detailed_route {*}$::all_args

  eco_extract 5_2_route_eco
  eco_report after
}
