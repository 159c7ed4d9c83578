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

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.80 -offset 2.000

# The mesh follows the bumps: every bump row has a VDD and a VSS strap on M8,
# 4 um below and above its centre, and every bump column the same on M9, so
# each bump of the checkerboard lands on a strap of its own net.
set core        [[ord::get_db_block] getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set mesh_width  1.6
set mesh_gap    [expr {8.0 - $mesh_width}]

add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $::env(BUMP_PITCH) \
  -offset [expr {$::env(BUMP_OFFSET) - 4.0 - $mesh_width / 2 - $core_bottom}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $::env(BUMP_PITCH) \
  -offset [expr {$::env(BUMP_OFFSET) - 4.0 - $mesh_width / 2 - $core_left}]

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
