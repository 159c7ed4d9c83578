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
# The deck caps an M7 strap at 0.64 um wide, and allows only widths that are
# odd multiples of 32 nm, so M7 takes 0.544 um straps twice as often
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.240 -pitch 2.70 -offset 2.000

# The mesh follows the bumps. M8 and M9 carry no signals, so both are filled
# with 2 um straps (the layers' widest) that alternate VDD and VSS, a pair
# every eighth of the bump pitch. Every bump row and column centre lies in
# the gap of a pair, so a bump of either net covers two straps of its own
# net, and the nearest crossing of its own net lies 1.56 um off its centre
# on both axes. With one pair every quarter pitch the sign-off drop on VSS
# was 3.1% against 2.4% (runs/signoff_layout_final3.rst).
set core        [[ord::get_db_block] getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set mesh_width  2.0
set mesh_gap    1.12
set mesh_pitch  [expr {$::env(BUMP_PITCH) / 8.0}]

# The stripe offset places a strap's centre line, not its edge, so the
# first VDD centre sits half a gap and half a strap below the bump line
set mesh_first  [expr {$::env(BUMP_OFFSET) - $mesh_gap / 2 - $mesh_width / 2}]
while {$mesh_first - $mesh_pitch - $mesh_width / 2 >= $core_left} {
  set mesh_first [expr {$mesh_first - $mesh_pitch}]
}

# Only whole pairs that fit inside the core, so that no strap hangs over
# its edge and both nets get as many straps on each layer
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set mesh_rows    [expr {int(($core_top - $mesh_first - $mesh_gap - 1.5 * $mesh_width) / $mesh_pitch) + 1}]
set mesh_columns [expr {int(($core_right - $mesh_first - $mesh_gap - 1.5 * $mesh_width) / $mesh_pitch) + 1}]

add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset [expr {$mesh_first - $core_bottom}] -number_of_straps $mesh_rows
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset [expr {$mesh_first - $core_left}] -number_of_straps $mesh_columns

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
