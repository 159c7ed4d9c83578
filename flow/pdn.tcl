# ============================================================================
# pdn.tcl : supply grid from the M1 rails to the M8/M9 bump mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.192 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 1.088 -spacing 0.480 -pitch 5.40 -offset 2.000

# The mesh follows the bumps: a VDD and a VSS strap on M8 lie 1 um below and
# above every bump row's centre, and the same pair on M9 beside every bump
# column, so each bump of the checkerboard lands on a strap of its own net.
set core        [[ord::get_db_block] getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
# M8 and M9 carry no signals, so the pair repeats every quarter of the bump
# pitch. With one pair a bump row the early drop estimate read 36%.
set mesh_width  2.0
set mesh_gap    2.0
set mesh_pitch  [expr {$::env(BUMP_PITCH) / 4.0}]

add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset [expr {$::env(BUMP_OFFSET) - $mesh_gap / 2 - $mesh_width - $core_bottom}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset [expr {$::env(BUMP_OFFSET) - $mesh_gap / 2 - $mesh_width - $core_left}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the whole macro, reached from the
# core's M5 straps
define_pdn_grid -name sram -macro -cells $::env(SRAM_CELLS) -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
