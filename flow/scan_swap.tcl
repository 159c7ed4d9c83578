# ============================================================================
# scan_swap.tcl : every flip-flop becomes its scan twin
# ============================================================================

# DFFHQNxN and SDFHxN both store D and drive QN, so the functional path keeps
# its polarity. Scan enable and scan input stay open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} { lappend refused "[$inst getName] ($master_name)" }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

# A register without a scan twin would leave a hole in the chains
if {[llength $refused]} {
  utl::error FLW 901 "No scan twin for [llength $refused] registers, such as [lindex $refused 0]"
}
utl::info FLW 902 "Swapped $swapped flip-flops for scan flip-flops"
