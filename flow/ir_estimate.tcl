# ============================================================================
# ir_estimate.tcl : static drop of VDD and VSS at full load
# ============================================================================

set out_dir $::env(IR_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)

# The placed constraints name the slow library in set_driving_cell
set sdc_in [open $::env(DESIGN_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
regsub -all -- {-library \S+ } $sdc_text {} sdc_text
set sdc_out [open $out_dir/place_typ.sdc w]
puts $sdc_out $sdc_text
close $sdc_out
read_sdc $out_dir/place_typ.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Grid under test
# ----------------------------------------------------------------------------
# A changed grid is built again over the placed cells
if {[info exists ::env(IR_PDN_TCL)]} {
  pdngen -ripup
  source $::env(IR_PDN_TCL)
  pdngen
}

# The platform leaves M8 and M9 without resistance (PSM-0021). These are the
# extraction rules' values per length at minimum width, which the tool turns
# into 0.338 and 0.356 ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Full-load activity
# ----------------------------------------------------------------------------
set register_activity [expr {[info exists ::env(REGISTER_ACTIVITY)] ? $::env(REGISTER_ACTIVITY) : 0.167}]

# Ports idle unless named
set_power_activity -input -activity 0.0 -duty 0.0
set_power_activity -input_ports [get_ports {vtx_valid tri_valid ras_ready rst_n presetn}] -activity 0.0 -duty 1.0

# One vertex a cycle, one triangle every three
set_power_activity -input_ports [get_ports vtx_data*] -activity 0.5
set_power_activity -input_ports [get_ports tri_data*] -activity 0.167

# Every clip and pipe stage busy, so every clock gate open
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set_power_activity -pins $gate_enables -activity 0.0 -duty 1.0

if {$register_activity > 0} {
  set register_outputs [get_pins -of_objects [get_cells -filter "is_sequential == 1 && ref_name !~ ICG*"] \
                          -filter "direction == output"]
  set_power_activity -pins $register_outputs -activity $register_activity
}

report_power > $out_dir/power.rpt
report_power -highest_power_instances 20 > $out_dir/power_top.rpt

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------
# Each SRAM counts 3 mW while enabled, and all are enabled at full load
set sram_power 3.0e-3
set macros [get_cells -filter "ref_name =~ fake*"]

set cell_power 0.0
set instance_powers {}
foreach inst [get_cells -filter "ref_name !~ fake*"] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  lappend instance_powers [get_full_name $inst] $power
  set cell_power [expr {$cell_power + $power}]
}
foreach inst $macros {
  lappend instance_powers [get_full_name $inst] $sram_power
}
set total_power [expr {$cell_power + [llength $macros] * $sram_power}]

proc set_instance_powers {powers scale} {
  foreach {name power} $powers {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
  }
}

set summary [open $out_dir/summary.txt w]
puts $summary [format "register activity   %.3f" $register_activity]
puts $summary [format "cell power          %.2f mW" [expr {$cell_power * 1e3}]]
puts $summary [format "SRAM power          %.2f mW (%d macros)" [expr {[llength $macros] * $sram_power * 1e3}] [llength $macros]]
puts $summary [format "total power         %.2f mW" [expr {$total_power * 1e3}]]
close $summary

# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------
# VDD and VSS alternate on the bump checkerboard. A point source sits on the
# M9 strap of the bump's own net, and a footprint source covers 16 um of M9
# around the bump centre.
set supply      0.7
set bump_pitch  $::env(BUMP_PITCH)
set bump_offset $::env(BUMP_OFFSET)
set die         [[ord::get_db_block] getDieArea]
set die_width   [ord::dbu_to_microns [$die xMax]]
set die_height  [ord::dbu_to_microns [$die yMax]]

proc strap_near {net x} {
  set best {}
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$best eq {} || abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
    }
  }
  return $best
}

foreach net {VDD VSS} volts [list $supply 0.0] {
  set point_file [open $out_dir/$net.point.vsrc w]
  set pad_file   [open $out_dir/$net.pad16.vsrc w]
  for {set column 0} {$bump_offset + $column * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {$bump_offset + $row * $bump_pitch < $die_height} {incr row} {
      set bump_net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      if {$bump_net ne $net} {
        continue
      }
      set x [expr {$bump_offset + $column * $bump_pitch}]
      set y [expr {$bump_offset + $row * $bump_pitch}]
      puts $point_file [format "%.3f, %.3f, 0, %.3f" [strap_near $net $x] $y $volts]
      puts $pad_file   [format "%.3f, %.3f, 16, %.3f" $x $y $volts]
    }
  }
  close $point_file
  close $pad_file
}

# ----------------------------------------------------------------------------
# Drop at 1.0 and 1.25 times full load
# ----------------------------------------------------------------------------
foreach scale {1.0 1.25} {
  set_instance_powers $instance_powers $scale
  foreach source {point pad16} {
    foreach net {VDD VSS} {
      puts "=== $net scale $scale source $source"
      analyze_power_grid -net $net -vsrc $out_dir/$net.$source.vsrc \
        -voltage_file $out_dir/$net.$source.$scale.voltage.csv
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
puts "=== summary"
puts [exec cat $out_dir/summary.txt]
