# ============================================================================
# handoff_netlist.tcl : the netlist with supplies, linked on its LEFs
# ============================================================================
# openroad -no_init -exit handoff_netlist.tcl, with LEF_FILES, NETLIST and
# REPORT in the environment

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design csu

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report [format "%-20s %10d" instances [llength [$block getInsts]]]

# Every supply pin of every cell is wired to a supply net
set unsupplied 0
set supply_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr unsupplied
    } else {
      dict incr supply_nets [$net getName]
    }
  }
}
puts $report [format "%-20s %10d" unsupplied_pins $unsupplied]
dict for {net pins} $supply_nets {
  puts $report [format "%-20s %10d" supply_pins_$net $pins]
}
close $report
