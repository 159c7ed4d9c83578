# ============================================================================
# recovery.mk : synthesis and cell choice of release 1.2
# ============================================================================

# $(1) file list, $(2) output folder
define run_recovery_synthesis
@echo "synthesis: $(2)/synth.log"
@NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) SDC_FILE=$(SYNTH_SDC) \
  $(SYNTH_EXE) $(TOOLS_DIR)/synth_recovery.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
  || (tail -20 $(2)/synth.log; exit 1)
endef

# The layout keeps to the cells that synthesis may use
RECOVERY_DONT_USE = *x1p*_ASAP7* DFFHQx4*
