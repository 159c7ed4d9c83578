# ============================================================================
# eq_netlist.tcl : layout netlist for the equivalence check
# ============================================================================

# The RTL ties the scan outputs low, so they leave the compared netlist, as
# do the taps, which have no function

read_db $::env(DESIGN_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
