# ============================================================================
# tools.mk : synthesis, layout, simulation and equivalence commands
# ============================================================================

SYNTH_EXE  ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE  ?= eqcheck
SIM_EXE    ?= poppy

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1) file list, $(2) output folder
define run_synthesis
@echo "synthesis: $(2)/synth.log"
@NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) SDC_FILE=$(SYNTH_SDC) \
  $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
  || (tail -20 $(2)/synth.log; exit 1)
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stock flow runs on the layout tool's OpenROAD-compatible binary
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_EXE)

# $(1) script, then environment assignments
define run_layout_script
$(2) $(LAYOUT_EXE) -exit -no_init $(1)
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Unit testbenches are built with Verilator's options; the runner adds the
# top, the file list, the build folder and the parameters
UNIT_SIM ?= $(SIM_EXE) verilate --binary --timing -j 4 -Wno-fatal

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS = $(foreach cell,fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256,$(LIB_DIR)/$(cell).lib)

# $(1) SS or FF
corner_libs = $(foreach vt,LVT RVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SRAM_LIBS)

SLOW_LIBS  = $(call corner_libs,SS)
FAST_LIBS  = $(call corner_libs,FF)
EQUIV_LIBS = $(SLOW_LIBS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The reference is the RTL as word-level cells. The RTL ties the scan outputs
# low, so they are left out of both sides.
# $(1) file list, $(2) reference file
define write_reference
@echo "reference: $(2)"
@$(SYNTH_EXE) ref --top csu $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(2).findings -o $(2) -f $(1) > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
endef

# The job runs in the real folder, with its inputs one folder below it
# $(1) job folder
define run_equivalence
@echo "equivalence: $(1)/eqcheck.log"
@cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  tail -5 eqcheck.log; exit $$status
endef

# $(1) job folder, $(2) netlist name below it
define write_equivalence_job
@sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
    -e 's|@NETLIST@|$(2)|' \
    -e 's|@THREADS@|$(NUM_CORES)|' \
    $(TOOLS_DIR)/eqcheck.yaml > $(1)/job.yaml
endef

space := $(subst ,, )
comma := ,

# $(1) placed database, $(2) its constraints, $(3) report
define report_placement
@echo "placement report: $(3)"
@FLOW_HOME=$(FLOW_HOME) DESIGN_DB=$(1) DESIGN_SDC=$(2) REPORT=$(3) \
  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
  $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES) $(TOOLS_DIR)/place_report.tcl > $(3).log 2>&1
endef
