# ============================================================================
# route_clean.tcl : nets left with router violations routed again
# ============================================================================

# The first detailed route of a new placement can end with a violation
# that its own rounds do not close: in the first builds of route-rel14 an
# M2 end-of-line keep-out between a net's wire end and the pin of the
# register beside it stayed through every round, and routing the nets
# named in the report again left it as it was. The cells named in the
# report get two sites of room on each side, the legalizer makes it, and
# the nets of the moved cells and those named in the report are routed
# again. The step runs after release 1.1's routed repair, whose procedures
# it uses, and ahead of the clock step, which measures the tree anew.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set drc_nets [dict create]
set drc_insts [dict create]
set stream [open $drc_report]
foreach line [split [read $stream] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set drc_nets $name 1 }
  foreach {match name} [regexp -all -inline {inst:(\S+)} $line] { dict set drc_insts $name 1 }
}
close $stream
puts "ROUTE CLEAN: [dict size $drc_nets] nets and [dict size $drc_insts] cells in the router's report"

if {[dict size $drc_nets] || [dict size $drc_insts]} {
  set block [ord::get_db_block]
  set before [eco_snapshot]
  global_route -start_incremental
  set cells {}
  foreach name [dict keys $drc_insts] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isFixed]} { lappend cells [get_cells [$inst getName]] }
  }
  if {[llength $cells]} {
    set_placement_padding -instances $cells -left 2 -right 2
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
    check_placement
  }
  foreach name [dict keys $drc_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  eco_route_touched $before
  eco_extract 5_2_route_clean
  eco_report clean
}
