# ============================================================================
# scan_order.tcl : scan chains reordered by clock leaf
# ============================================================================

# The chains are stitched by location before the tree exists, so most links
# join flops on different leaves, and the shift path from one flop's QN to
# the next one's SI then sees the skew between the leaves. Each chain keeps
# its flops, its ports and its two end flops, whose links to the ports the
# placement repair may have buffered; only the order between them changes.
# Flops of one leaf are taken in a row, and the leaves follow each other
# along the chain's strip, north on its west half and south on its east
# half, as the first stitch ran.

proc scan_flop_of {iterm} {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
    return $inst
  }
  return ""
}

# The next flop of a chain behind a net, through the buffers and inverter
# pairs that the placement repair may have put on it
proc scan_next {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set flop [scan_flop_of $iterm]
      if {$flop ne ""} {
        lappend found [list $flop $iterm]
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      }
    }
  }
  return $found
}

proc scan_chain_flops {index} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next [lmap entry [scan_next $net] {lindex $entry 0}]
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        utl::error FLW 931 "Scan chain $index forks after [llength $flops] flops"
      }
      break
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return $flops
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaves in strip order, each leaf's flops in the same order
proc scan_leaf_order {flops} {
  set leaves [dict create]
  set sum_x 0
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    incr sum_x $x
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop $x $y]
  }
  set middle [expr {double($sum_x) / [llength $flops]}]

  set groups {}
  dict for {leaf members} $leaves {
    set gx 0.0
    set gy 0.0
    foreach member $members {
      set gx [expr {$gx + [lindex $member 1]}]
      set gy [expr {$gy + [lindex $member 2]}]
    }
    set gx [expr {$gx / [llength $members]}]
    set gy [expr {$gy / [llength $members]}]
    set north [expr {$gx < $middle}]
    set key [expr {$north ? $gy : 1.0e9 - $gy}]
    lappend groups [list $north $key $members]
  }

  set order {}
  foreach group [lsort -real -index 1 $groups] {
    lassign $group north key members
    set members [lsort -integer -index 2 {*}[expr {$north ? "-increasing" : "-decreasing"}] $members]
    foreach member $members {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

proc scan_qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Buffers left without loads once their chain link moved
proc scan_remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc order_scan_chains {} {
  set links_before 0
  set links_after  0
  for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set flops [scan_chain_flops $index]
    if {[llength $flops] < 3} {
      utl::error FLW 932 "Scan chain $index: [llength $flops] flops traced"
    }
    set chain [concat [lrange $flops 0 0] [scan_leaf_order [lrange $flops 1 end-1]] [lrange $flops end end]]

    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr links_before }
    }
    foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
      if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr links_after }
    }

    foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect [scan_qn_net $previous]
    }
    utl::info FLW 933 "Scan chain $index: [llength $chain] flops in [llength [lsort -unique [lmap flop $chain {[[$flop findITerm CLK] getNet] getName}]]] leaves"
  }
  set removed [scan_remove_idle_buffers]
  utl::info FLW 934 "Scan links between leaves: $links_before before, $links_after after; $removed idle buffers removed"
}
