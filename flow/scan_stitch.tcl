# ============================================================================
# scan_stitch.tcl : sixteen scan chains stitched by location
# ============================================================================

# Chains 0 to 14 hold the core_clk flops and chain 15 the apb_clk ones, so
# no chain crosses a clock domain. Each chain covers one strip of the die,
# running north on the strip's west half and back south on its east half,
# so that both ends lie near the scan pins on the south edge.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------
set apb_names {}
foreach cell [all_registers -clock apb_clk -cells] {
  dict set apb_names [[sta::sta_to_db_inst $cell] getName] 1
}

set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[dict exists $apb_names [$inst getName]]} {
    lappend apb_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A strip's flops, north on the west half and south on the east half
proc strip_order {flops} {
  set by_x  [lsort -integer -index 1 $flops]
  set half  [expr {[llength $by_x] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $north $south] { lindex $entry 0 }]
}

# The first stage of a synchronizer must not end a chain, where the scan
# input or output would join it to an unsynchronized path. Such a flop at an
# end trades places with the next flop from the middle on that is not one.
proc first_stage {inst} {
  return [regexp {sync_stage1|reset[^ ]*[./]s1$} [$inst getName]]
}

proc keep_ends_clear {chain} {
  set middle [expr {[llength $chain] / 2}]
  foreach end [list 0 [expr {[llength $chain] - 1}]] {
    if {![first_stage [lindex $chain $end]]} continue
    while {[first_stage [lindex $chain $middle]]} {
      incr middle
    }
    set swap  [lindex $chain $middle]
    set chain [lreplace $chain $middle $middle [lindex $chain $end]]
    set chain [lreplace $chain $end $end $swap]
    incr middle
  }
  return $chain
}

set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_x        [lsort -integer -index 1 $core_flops]
set total       [llength $by_x]

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [keep_ends_clear [strip_order [lrange $by_x $first $last]]]
}
lappend chains [keep_ends_clear [strip_order $apb_flops]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set enable [port_net scan_en]

set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set previous [output_net $inst]
  }

  # The RTL ties the scan output low: its tie cell goes, and the last flop
  # drives the port
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied  [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }

  # The port gets a buffer of its own, so that no flop drives it directly
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set last [lindex $chain end]
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED

  utl::info FLW 921 "Scan chain $index: [llength $chain] flops"
  incr index
}

global_connect
