# ============================================================================
# handoff_model.tcl : Liberty timing model of the layout at one corner
# ============================================================================

# Only this corner's libraries are loaded. With several corners in one
# session, every model would get the slow clock-to-output delays.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DESIGN_DB)

# The parent drives the ports itself. A driving cell left in the SDC would be
# counted into every arc of the model, so those lines are left out.
set handle [open $::env(MODE_SDC)]
set text [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*\n} $text {} text

set model_sdc $::env(MODEL_OUT).sdc
set handle [open $model_sdc w]
puts -nonewline $handle $text
close $handle

read_sdc $model_sdc
read_spef $::env(DESIGN_SPEF)

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name [[ord::get_db_block] getName] \
  $::env(MODEL_OUT)
file delete $model_sdc
