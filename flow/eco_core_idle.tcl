# ============================================================================
# eco_core_idle.tcl : STATUS.CORE_IDLE added to the routed release layout
# ============================================================================

# Runs in the stock flow's environment (make run) with FLOW_VARIANT=eco.
# Every cell of the release layout keeps its place and master. The new
# gates replace fill cells nearest to the logic that they join, the new
# flops are scan flops on a leaf of their clock's tree, and only the new
# and touched nets are routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set vt    L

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
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/../base/6_final.spef
}
eco_report before

# the router keeps the release wires and takes the changes incrementally
global_route -start_incremental

# Places and masters of the release layout
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Objects of the release netlist
# ----------------------------------------------------------------------------
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "ECO: no instance $name in the release layout"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 951 "ECO: $inst_name/$pin has no net"
  }
  return $net
}

# An input port's net, or the net after its input buffer where it has one:
# the ports' own buffers are plain or hold buffers
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set apb u_apb_regs
set n_idle_q     [pin_net "$apb.core_idle_q\$_DFF_P_" QN]
set n_state0     [pin_net "$apb.core_state\[0\]\$_DFFE_PP_" QN]
set n_state1     [pin_net "$apb.core_state\[1\]\$_DFFE_PP_" QN]
set n_state2     [pin_net "$apb.core_state\[2\]\$_DFFE_PP_" QN]
set n_bist_mode  [pin_net "$apb.bist_mode\$_DFFE_PP_" QN]
set n_commit_req [pin_net "$apb.u_sync_commit_req.sync_stage2\$_DFF_P_" QN]
set n_bist_req   [pin_net "$apb.u_sync_bist_req.sync_stage2\$_DFF_P_" QN]
set n_port_open  [pin_net "u_core_reset.port_open\$_DFF_P_" QN]
set n_commit_busy [pin_net "$apb.commit_busy\$_DFFE_PP_" QN]
set n_bist_busy  [pin_net "$apb.bist_busy\$_DFFE_PP_" QN]
set prdata_flop  "$apb.prdata\[4\]\$_DFFE_PP_"
set prdata_d     [pin_net $prdata_flop D]

set paddr {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend paddr [port_net "apb_paddr\[$bit\]"]
}
set pwrite [port_net apb_pwrite]
set psel   [port_net apb_psel]

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------
set new_cells {}
set new_nets  [dict create]

# Nets take a suffix, since a Verilog netlist may not give a net and a cell
# one name
proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  dict set new_nets $name $net
  return $net
}

# add_cell MASTER NAME PIN NET ... ; a net given by name is created
proc add_cell {master name args} {
  global new_cells vt
  set lib_master [[ord::get_db] findMaster ${master}_ASAP7_75t_$vt]
  if {$lib_master eq "NULL"} {
    utl::error FLW 952 "ECO: no master ${master}_ASAP7_75t_$vt"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  foreach {pin net} $args {
    if {[string match eco_* $net]} {
      set net [eco_net $net]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

proc eco_net {name} {
  global new_nets
  if {[dict exists $new_nets $name]} {
    return [dict get $new_nets $name]
  }
  return [new_net $name]
}

set run_q {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend run_q [eco_net "eco_idle_run_qn_$bit"]
}

# Core side: run of idle cycles and the idle flag (clk)
add_cell INVx1  eco_bist_mode     A $n_bist_mode Y eco_bist_mode
add_cell AO22x1 eco_request_free  A1 eco_bist_mode A2 $n_bist_req B1 $n_bist_mode B2 $n_commit_req Y eco_request_free
add_cell OR2x2  eco_state_ack     A $n_state2 B eco_request_free Y eco_state_ack
add_cell NOR3x1 eco_run_low3      A [lindex $run_q 0] B [lindex $run_q 1] C [lindex $run_q 2] Y eco_run_low3
add_cell NOR2x1 eco_run_high2     A [lindex $run_q 3] B [lindex $run_q 4] Y eco_run_high2
add_cell AND2x2 eco_run_full      A eco_run_low3 B eco_run_high2 Y eco_run_full
add_cell NOR2x1 eco_open_idle     A $n_port_open B $n_idle_q Y eco_open_idle
add_cell AND4x1 eco_flag_terms    A eco_open_idle B eco_run_full C $n_state1 D $n_state0 Y eco_flag_terms
add_cell AND2x2 eco_flag_next     A eco_flag_terms B eco_state_ack Y eco_flag_next

add_cell INVx1  eco_state1        A $n_state1 Y eco_state1
add_cell AND2x2 eco_state_drained A $n_state2 B eco_state1 Y eco_state_drained
add_cell OR2x2  eco_run_hold      A eco_state_drained B eco_run_full Y eco_run_hold
add_cell INVx1  eco_idle_q        A $n_idle_q Y eco_idle_q
add_cell AO21x1 eco_run_ones      A1 eco_idle_q A2 eco_run_hold B $n_port_open Y eco_run_ones

add_cell NOR2x1 eco_run_carry1    A [lindex $run_q 0] B [lindex $run_q 1] Y eco_run_carry1
add_cell OR3x1  eco_run_low3_n    A [lindex $run_q 0] B [lindex $run_q 1] C [lindex $run_q 2] Y eco_run_low3_n
add_cell NOR2x1 eco_run_carry3    A [lindex $run_q 3] B eco_run_low3_n Y eco_run_carry3
add_cell XOR2x1  eco_run_sum1     A [lindex $run_q 1] B [lindex $run_q 0] Y eco_run_sum1
add_cell XNOR2x1 eco_run_sum2     A [lindex $run_q 2] B eco_run_carry1 Y eco_run_sum2
add_cell XNOR2x1 eco_run_sum3     A [lindex $run_q 3] B eco_run_low3 Y eco_run_sum3
add_cell XNOR2x1 eco_run_sum4     A [lindex $run_q 4] B eco_run_carry3 Y eco_run_sum4
set sums [list [lindex $run_q 0] eco_run_sum1 eco_run_sum2 eco_run_sum3 eco_run_sum4]
for {set bit 0} {$bit < 5} {incr bit} {
  add_cell AO21x1 eco_run_next_$bit A1 eco_idle_q A2 [lindex $sums $bit] B eco_run_ones Y eco_run_next_$bit
}

# Flops, named as synthesis names the RTL's registers, with the brackets
# escaped as the database keeps them
set core_flops {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend core_flops [add_cell SDFHx1 "$apb.idle_run\\\[$bit\\\]\$_DFF_P_" D eco_run_next_$bit QN [lindex $run_q $bit]]
}
lappend core_flops [add_cell SDFHx1 "$apb.idle_flag\$_DFF_P_" D eco_flag_next QN eco_idle_flag_qn]

# APB side: two-flop synchronizer and the STATUS read (pclk)
add_cell INVx1  eco_idle_flag     A eco_idle_flag_qn Y eco_idle_flag
set sync1 [add_cell SDFHx1 "$apb.u_sync_core_idle.sync_stage1\$_DFF_P_" D eco_idle_flag QN eco_sync1_qn]
add_cell INVx1  eco_sync1         A eco_sync1_qn Y eco_sync1
set sync2 [add_cell SDFHx1 "$apb.u_sync_core_idle.sync_stage2\$_DFF_P_" D eco_sync1 QN eco_sync2_qn]
set apb_flops [list $sync1 $sync2]

add_cell NAND2x1 eco_busy         A $n_commit_busy B $n_bist_busy Y eco_busy
add_cell NOR2x1  eco_idle_shown   A eco_sync2_qn B eco_busy Y eco_idle_shown
add_cell NOR3x1  eco_addr_11_9    A [lindex $paddr 11] B [lindex $paddr 10] C [lindex $paddr 9] Y eco_addr_11_9
add_cell NOR3x1  eco_addr_8_6     A [lindex $paddr 8] B [lindex $paddr 7] C [lindex $paddr 6] Y eco_addr_8_6
add_cell NOR3x1  eco_addr_5_3     A [lindex $paddr 5] B [lindex $paddr 4] C [lindex $paddr 3] Y eco_addr_5_3
add_cell NOR3x1  eco_addr_1_0     A [lindex $paddr 1] B [lindex $paddr 0] C $pwrite Y eco_addr_1_0
add_cell AND4x1  eco_addr_zero    A eco_addr_11_9 B eco_addr_8_6 C eco_addr_5_3 D eco_addr_1_0 Y eco_addr_zero
add_cell AND4x1  eco_status_bit   A eco_addr_zero B [lindex $paddr 2] C $psel D eco_idle_shown Y eco_status_bit

# The read data of bit 4 is zero for a STATUS read, so the new term is ORed in
set prdata_flop_inst [find_inst $prdata_flop]
[$prdata_flop_inst findITerm D] disconnect
add_cell OR2x2 eco_prdata_4 A $prdata_d B eco_status_bit Y eco_prdata_4_d
[$prdata_flop_inst findITerm D] connect [eco_net eco_prdata_4_d]

# ----------------------------------------------------------------------------
# Clock leaves and scan chains
# ----------------------------------------------------------------------------
# Each new flop joins the tree on the leaf of the nearest ungated register of
# its clock in the register block, and the chain of that register: it is
# stitched in right after it, so the chain stays in one clock domain.
set core_neighbours [list "$apb.core_idle_q\$_DFF_P_" "$apb.core_state\[0\]\$_DFFE_PP_" \
  "$apb.core_state\[1\]\$_DFFE_PP_" "$apb.core_state\[2\]\$_DFFE_PP_" "$apb.bist_mode\$_DFFE_PP_" \
  "$apb.commit_ack\$_DFFE_PP_" "$apb.bist_ack\$_DFFE_PP_"]
set apb_neighbours [list "$apb.commit_busy\$_DFFE_PP_" "$apb.bist_busy\$_DFFE_PP_" \
  "$apb.u_sync_commit_ack.sync_stage2\$_DFF_P_" "$apb.u_sync_bist_ack.sync_stage2\$_DFF_P_" $prdata_flop]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Placement in fill
# ----------------------------------------------------------------------------
# A new cell takes the run of abutting fill cells nearest to its target that
# is wide enough; what is left of the run is filled again. No other cell
# moves, and the fill elsewhere keeps its names.
set fill_masters {}
foreach master_name {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} {
  set master [$db findMaster $master_name]
  lappend fill_masters [list $master [$master getWidth]]
}
set fill_masters [lsort -integer -decreasing -index 1 $fill_masters]

set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  dict lappend fill_by_row $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y fills} $fill_by_row {
  dict set fill_by_row $y [lsort -integer -index 0 $fills]
}
set removed_fill {}
set fill_count 0

proc eco_place {inst target_x target_y} {
  global fill_by_row rows removed_fill fill_masters fill_count
  set need [[$inst getMaster] getWidth]
  set ys [lsort -integer -unique [dict keys $fill_by_row]]
  set near [lrange [lsort -integer -index 1 [lmap y $ys {list $y [expr {abs($y - $target_y)}]}]] 0 24]

  set best {}
  foreach entry $near {
    lassign $entry y dy
    set fills [dict get $fill_by_row $y]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] start width
      set cost [expr {abs($start - $target_x) + $dy}]
      if {$best ne "" && $cost >= [lindex $best 0]} continue
      set last  $first
      set total $width
      set end   [expr {$start + $width}]
      while {$total < $need && $last + 1 < $count} {
        lassign [lindex $fills [expr {$last + 1}]] next_x next_width
        if {$next_x != $end} break
        incr last
        incr total $next_width
        set end [expr {$next_x + $next_width}]
      }
      if {$total >= $need} {
        set best [list $cost $y $first $last $start $total]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "ECO: no fill run wide enough for [$inst getName]"
  }

  lassign $best cost y first last start total
  set fills [dict get $fill_by_row $y]
  foreach entry [lrange $fills $first $last] {
    set fill [lindex $entry 2]
    if {![string match eco_fill_* [$fill getName]]} {
      lappend removed_fill [$fill getName]
    }
    odb::dbInst_destroy $fill
  }
  set fills [lreplace $fills $first $last]

  $inst setOrient [dict get $rows $y]
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED

  # fill what is left of the run
  set x [expr {$start + $need}]
  set left [expr {$total - $need}]
  foreach item $fill_masters {
    lassign $item master width
    while {$left >= $width} {
      set fill [odb::dbInst_create [ord::get_db_block] $master "eco_fill_$fill_count"]
      incr fill_count
      $fill setOrient [dict get $rows $y]
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      lappend fills [list $x $width $fill]
      incr x $width
      incr left -$width
    }
  }
  dict set fill_by_row $y [lsort -integer -index 0 $fills]
}

# Target: the mean of the placed cells on the cell's nets, a large net
# counted by its driver only
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set terms [$net getITerms]
    if {[llength $terms] > 24} {
      set terms [lmap term $terms { expr {[$term isOutputSignal] ? $term : [continue]} }]
    }
    foreach term $terms {
      set other [$term getInst]
      if {$other eq $inst || ![$other isPlaced]} continue
      lappend points [centre $other]
    }
  }
  return $points
}

set unplaced $new_cells
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set points [placed_neighbours $inst]
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    eco_place $inst [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  utl::error FLW 954 "ECO: [llength $unplaced] cells have no placed neighbour"
}

# ----------------------------------------------------------------------------
# Clock and scan of the new flops
# ----------------------------------------------------------------------------
set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched_nets [$net getName] $net
  }
}

proc nearest {inst names} {
  lassign [centre $inst] x y
  set best {}
  foreach name $names {
    lassign [centre [find_inst $name]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  return [find_inst [lindex $best 0]]
}

set chain_joins {}
foreach {flops names} [list $core_flops $core_neighbours $apb_flops $apb_neighbours] {
  foreach flop $flops {
    set neighbour [nearest $flop $names]
    set clock [[$neighbour findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]

    # stitched in just ahead of the neighbour
    set scan_in [[$neighbour findITerm SI] getNet]
    if {[llength [$scan_in getBTerms]]} {
      utl::error FLW 955 "ECO: [$neighbour getName] starts a chain"
    }
    [$neighbour findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_in
    [$neighbour findITerm SI] connect [[$flop findITerm QN] getNet]
    lappend chain_joins [list [$flop getName] [$neighbour getName] [$clock getName]]
    puts "ECO: [$flop getName] on [$clock getName], scan ahead of [$neighbour getName]"
  }
}

global_connect

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
touch $prdata_d

# ----------------------------------------------------------------------------
# Routing of the new and touched nets
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

proc eco_route {} {
  global touched_nets route_args
  foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched_nets] nets routed"
  global_route -end_incremental
  detailed_route {*}$route_args
}

eco_route
eco_extract 6_0_eco
eco_report routed

# ----------------------------------------------------------------------------
# Repair of the new paths
# ----------------------------------------------------------------------------
# Every cell and net of the release layout is held, so that the repair can
# only size the new cells and buffer the new nets.
set hold_target  $::env(ECO_HOLD_MARGIN)
set setup_target 0.0
if {[worst_slack -min] < $hold_target || [worst_slack -max] < $setup_target} {
  set new_names [dict create]
  foreach inst $new_cells { dict set new_names [$inst getName] 1 }
  set held_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $new_nets [string range [$net getName] 0 end-4]] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  if {[worst_slack -max] < $setup_target} {
    repair_timing -setup -setup_margin $setup_target
  }
  if {[worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target -setup_margin 0
  }

  foreach inst $held_insts { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }

  # new buffers go into fill, like the rest of the change
  set touched_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $before $name]} {
      lappend new_cells $inst
      lassign [$inst getLocation] x y
      eco_place $inst $x $y
      puts "ECO: repair added [$inst getName] ([[$inst getMaster] getName])"
    } else {
      puts "ECO: repair resized [$inst getName] to [[$inst getMaster] getName]"
    }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
  global_connect
  eco_route
  eco_extract 6_0_eco_repaired
  eco_report repaired
}

# ----------------------------------------------------------------------------
# Summary and results
# ----------------------------------------------------------------------------
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] location master
  if {$location ne [$inst getLocation]} { incr moved }
  if {$master ne [[$inst getMaster] getName]} { incr resized }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} { incr added }
}
puts "ECO: $added cells added, [llength $removed_fill] fill cells taken, $fill_count fill cells placed"
puts "ECO: $moved release cells moved, $resized resized"
set summary [open $::env(REPORTS_DIR)/6_0_eco_cells.txt w]
puts $summary "added $added"
puts $summary "moved $moved"
puts $summary "resized $resized"
puts $summary "fill_taken [lsort $removed_fill]"
foreach join $chain_joins { puts $summary "chain [join $join { }]" }
close $summary

check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
