# ============================================================================
# Makefile : csu synthesis, layout, checks and hand-off
# ============================================================================

SHELL     := /bin/bash
# The layout repeats exactly only at one thread count, so it is fixed
NUM_CORES := 4
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/recovery.mk
include tools/gating.mk

BUILD   := build/flow
RESULTS := $(BUILD)/results/asap7/csu/base
REPORTS := $(BUILD)/reports/asap7/csu/base
STAMPS  := $(BUILD)/stamps

SYNTH_SDC   := $(CURDIR)/constraints/csu_func.sdc
FILE_LIST   ?= $(BUILD)/synth/files.f

PLACED_DEF  := $(BUILD)/placed.def
SIGNOFF_CONFIG ?= signoff/csu.toml
SIGNOFF         = signoff run $(SIGNOFF_CONFIG)

# The stock flow, with the synthesized netlist taken as given: without -o it
# would run its own synthesis again
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
         NUM_CORES=$(NUM_CORES) $(LAYOUT_FLOW_VARS) \
         DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*' \
         -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place cts route gds model test ci unit function signoff clock-report bump-sources picture early equivalence place-report ir-estimate route-check route-check-fixture \
        floorplan-check floorplan-check-fixture clean FORCE

all: place

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of a stage's own inputs and changes only with them,
# so a stage reruns, with all after it, when one of its files changes
STAGE_INPUTS_synth     = $(FILE_LIST) $(shell cat $(FILE_LIST)) tools/synth.tcl constraints/csu_func.sdc
STAGE_INPUTS_floorplan = flow/config.mk flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                         flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl tools/tools.mk
STAGE_INPUTS_place     = flow/scan_stitch.tcl
STAGE_INPUTS_cts       = flow/cts.tcl flow/post_cts.tcl
STAGE_INPUTS_route     = flow/eco.tcl flow/final.tcl

$(STAMPS)/synth.sum: $(FILE_LIST)

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@cat $(STAGE_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/synth/files.f: design.json
	@mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $@

$(BUILD)/synth/csu.v: $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(call run_synthesis,$(FILE_LIST),$(BUILD)/synth)
	@cat $(BUILD)/synth/vt_mix.txt

$(RESULTS)/1_2_yosys.v: $(BUILD)/synth/csu.v
	@mkdir -p $(@D)
	cp $< $@
	cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc

synth: $(RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Each stage calls the stock flow with the results of the stages before it
# held as they are (-o). Without that, the stock flow remade earlier stages
# whenever a file of its own had a newer date, and a remade placement lost
# the placement-stage repair below (runs/route_final6.rst).
KEEP = $(foreach file,$(1),-o $(CURDIR)/$(RESULTS)/$(file).odb -o $(CURDIR)/$(RESULTS)/$(file).sdc)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/floorplan.sum
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	$(FLOW) floorplan

# Timing repair runs on the placement too, so that the placed slack is that
# of a repaired netlist, as after the clock tree
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	rm -f $(RESULTS)/[3-6]_*
	$(FLOW) $(call KEEP,2_floorplan) place
	$(FLOW) $(call KEEP,2_floorplan) place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	rm -f $(RESULTS)/[4-6]_*
	$(FLOW) $(call KEEP,2_floorplan 3_place) cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	rm -f $(RESULTS)/[5-6]_*
	$(FLOW) $(call KEEP,2_floorplan 3_place 4_cts) route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(FLOW) $(call KEEP,2_floorplan 3_place 4_cts 5_route) finish
	$(call run_layout_script,flow/write_def.tcl,DESIGN_DB=$(RESULTS)/6_final.odb DEF_FILE=$(RESULTS)/6_final.def)

floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
route:     $(RESULTS)/5_route.odb
gds:       $(RESULTS)/6_final.gds

$(PLACED_DEF): $(RESULTS)/3_place.odb
	$(call run_layout_script,flow/write_def.tcl,DESIGN_DB=$< DEF_FILE=$@)

$(BUILD)/place_report.txt: $(RESULTS)/3_place.odb
	$(call report_placement,$<,$(RESULTS)/3_place.sdc,$@)
	@cat $@

place-report: $(BUILD)/place_report.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) -j $(NUM_CORES) --out build/signoff/early

floorplan-check: $(PLACED_DEF)
	python3 tests/floorplan_check.py --def $(PLACED_DEF) --config flow/config.mk \
	  --synth-report $(BUILD)/synth/cell_area.txt

# The case holds an SRAM inside the keep-out, which the check must refuse
floorplan-check-fixture:
	@mkdir -p $(BUILD)
	@if python3 tests/floorplan_check.py --def tests/cases/keepout_macro.def --config flow/config.mk \
	     --layout-only > $(BUILD)/keepout_case.log 2>&1; then \
	  cat $(BUILD)/keepout_case.log; echo "floorplan check passed a layout that it must refuse"; exit 1; \
	elif grep -q '^FAIL no SRAM inside the keep-out' $(BUILD)/keepout_case.log; then \
	  echo "floorplan check refused the SRAM in the keep-out, as it must"; \
	else \
	  cat $(BUILD)/keepout_case.log; echo "floorplan check failed the case for another reason"; exit 1; \
	fi

EQUIV_DIR := $(BUILD)/equivalence

equivalence: $(RESULTS)/6_final.gds $(BUILD)/synth/csu.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/stages
	$(call write_reference,$(FILE_LIST),$(EQUIV_DIR)/reference/csu_ref.v)
	$(call run_layout_script,tools/eq_netlist.tcl,DESIGN_DB=$(RESULTS)/6_final.odb NETLIST=$(EQUIV_DIR)/netlist/csu_placed.v)
	$(call write_equivalence_job,$(EQUIV_DIR),csu_placed.v)
	$(call run_equivalence,$(EQUIV_DIR))

# Every unit testbench, in each of its configurations
unit:
	UNIT_SIM='$(UNIT_SIM)' python3 tests/unit/run.py --out build/unit

# Mutants, coverage and the goals run with the bench since RTL freeze. The
# die-area goal takes its figure from the placement check of the routed
# layout.
function: $(RESULTS)/6_final.gds
	$(SIGNOFF) --only lock,design,bench,coverage,mutants,placement,goals -j $(NUM_CORES) --out build/signoff/function

# Every step runs, so that one report shows all that failed. CI builds the
# newest release, 1.4; the frozen releases are rebuilt by make signoff.
CI_STEPS = unit check-fixtures mend-place mend-early mend-floorplan-check floorplan-check-fixture \
           mend-route-check route-check-fixture mend-equivalence mend-bench bench-pipes-ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

test: ci

model:
	model/murphi/run.sh

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# doc/layout.png is made here from the routed DEF, scaled to 640 pixels
PICTURE_DEF ?= $(RESULTS)/6_final.def

picture: $(PICTURE_DEF)
	python3 flow/picture.py --def $(PICTURE_DEF) --platform $(FLOW_HOME)/platforms/asap7 --image $(BUILD)/layout.png
	convert $(BUILD)/layout.png -resize 640x -colors 64 doc/layout.png
	@echo $(BUILD)/layout.png

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Early drop estimate
# ----------------------------------------------------------------------------
ir-estimate: $(RESULTS)/3_place.odb
	$(call run_layout_script,flow/ir_estimate.tcl,DESIGN_DB=$< DESIGN_SDC=$(RESULTS)/3_place.sdc TYP_LIB_FILES="$(call corner_libs,TT)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BUMP_PITCH=50.0 BUMP_OFFSET=25.0 IR_DIR=build/ir)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The checks read the layout in LAYOUT and the sources that DESIGN_JSON
# names; the ECO's checks set both (section ECO 1 below)
LAYOUT      ?= $(RESULTS)
CHECKS      ?= build/checks
DESIGN_JSON ?= design.json
X_NETLIST   ?= $(RESULTS)/1_2_yosys.v
CHECK_DEF   ?= $(PLACED_DEF)
RTL_FILES    = $(shell python3 -c "import json; files = json.load(open('$(DESIGN_JSON)'))['files']; \
                 print(' '.join(sorted(files, key=lambda name: not name.endswith('csu_pkg.sv'))))")
MODE_SDC   = func=constraints/csu_func.sdc shift=constraints/csu_shift.sdc
FIXTURES   = tests/fixtures/checks
EXPECT     = tests/checks/expect.sh

.PHONY: hold-report check-x check-idle-sram check-slvt check-scan check-bist-netlist check-clock-slew check-fixtures power-ratios \
        check-hold-buffers

check-x:
	status=0; tools/checks/x_check.sh rtl $(CHECKS)/x_rtl $(RTL_FILES) || status=1; \
	tools/checks/x_check.sh netlist $(CHECKS)/x_netlist $(X_NETLIST) || status=1; exit $$status

# No macro enable and no unit clock-gate enable high or unknown in 4,000
# cycles after reset, after a commit, after a drained stream and after BIST
# The last run forces the intake gate's enable on the netlist, whose gates
# the layout resizes, and must fail.
check-idle-sram:
	status=0; tools/checks/idle_sram.sh rtl $(CHECKS)/idle_sram_rtl $(RTL_FILES) || status=1; \
	tools/checks/idle_sram.sh netlist $(CHECKS)/idle_sram_netlist $(X_NETLIST) || status=1; \
	$(EXPECT) 1 $(CHECKS)/fixtures/idle_gate_netlist.log -p '^IDLE SRAM FAIL: u_cg_intake\.u_icg ENA at .* reset window' -- \
	  env IDLE_SRAM_PLUSARGS=+force_gate tools/checks/idle_sram.sh netlist $(CHECKS)/fixtures/idle_gate_netlist $(X_NETLIST) \
	  || status=1; exit $$status

check-slvt:
	python3 tests/checks/vt_share.py $(CHECK_DEF) --design design.json --limit 32

check-scan:
	tests/checks/scan_check.sh $(CHECKS)/scan $(CHECK_DEF)

# Memory BIST on a netlist: a clean run, and a run with a fault planted in one
# macro of each of the four types (packet cache, clip store, descriptor
# store, packet queue), each of which must stand in the fail register. The
# last run, whose fault names a macro that the block lacks, must fail.
BENCH_SOURCES ?= $(CURDIR)
BIST_FAULTS   := g_pcache[1].g_half[0],g_clipstore[2],g_desc[1],g_pktq[1].g_part[2]

check-bist-netlist:
	status=0; export CSU_SOURCES=$(BENCH_SOURCES); \
	tools/checks/bench_netlist.sh $(CHECKS)/bist_netlist $(X_NETLIST) +test=bist || status=1; \
	tools/checks/bench_netlist.sh $(CHECKS)/bist_fault_netlist $(X_NETLIST) +test=bist '+sram_fault=$(BIST_FAULTS)' \
	  || status=1; \
	$(EXPECT) 1 $(CHECKS)/fixtures/bist_netlist.log -p '^ERROR .* no macro instance named g_desc\[2\]' \
	  -p 'FAIL (1 lines report faults)' -- \
	  tools/checks/bench_netlist.sh $(CHECKS)/fixtures/bist_netlist $(X_NETLIST) +test=bist '+sram_fault=g_desc[2]' \
	  || status=1; exit $$status

# Hold buffers of the routed layout, by the names that the repair gives them
HOLD_LIMIT ?= 7000

check-hold-buffers:
	@mkdir -p $(CHECKS)
	set -o pipefail; python3 tests/checks/cell_census.py $(LAYOUT)/6_final.def --hold-limit $(HOLD_LIMIT) \
	  | tee $(CHECKS)/cell_census.txt

# Worst hold by path class (scan shift, register to register, SRAM pins,
# clock gate enables, ports), in each mode at SS and FF. In shift mode the
# layout tool's timer passes no edge through a gate whose test enable is
# held high, so registers behind gates are timed there by sign-off alone.
HOLD_REPORT_LIBS_ss = $(SLOW_LIBS)
HOLD_REPORT_LIBS_ff = $(FAST_LIBS)

hold-report: $(LAYOUT)/6_final.gds
	@mkdir -p $(CHECKS)
	set -e; $(foreach corner,ss ff,for mode in func shift; do \
	  $(call run_layout_script,flow/hold_report.tcl,LIB_FILES="$(HOLD_REPORT_LIBS_$(corner))" \
	    DESIGN_DB=$(LAYOUT)/6_final.odb DESIGN_SDC=constraints/csu_$$mode.sdc DESIGN_SPEF=$(LAYOUT)/6_final.spef \
	    REPORT=$(CHECKS)/hold_$(corner)_$$mode.txt) > $(CHECKS)/hold_$(corner)_$$mode.log 2>&1; \
	  echo "=== $$mode, $(corner)"; cat $(CHECKS)/hold_$(corner)_$$mode.txt; \
	done; )

check-clock-slew:
	tests/checks/clock_slew.sh $(CHECKS)/clock_slew $(CHECK_DEF) $(MODE_SDC)

# Power of the routed layout at full load, partial load and idle
POWER_LOADS        := full partial idle
POWER_OUT           = build/signoff/$(POWER_PREFIX)power_$(1)
POWER_ARGS_full    := -D workload=test=workload -D power_from=workload_start_ns -D power_to=workload_end_ns
POWER_ARGS_partial := -D workload=test=partial -D power_from=partial_start_ns -D power_to=partial_end_ns
POWER_ARGS_idle    := -D workload=test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns

# A run that fails leaves no report behind, so the ratios fail on it too
power-ratios:
	@mkdir -p $(CHECKS)
	status=0; \
	$(foreach load,$(POWER_LOADS),rm -rf $(call POWER_OUT,$(load)); \
	  $(SIGNOFF) --only power $(POWER_ARGS_$(load)) -j 2 --out $(call POWER_OUT,$(load)) || status=1; ) \
	python3 tests/checks/power_ratios.py $(foreach load,$(POWER_LOADS),$(call POWER_OUT,$(load))/report.json) \
	  $(POWER_RATIO_ARGS) > $(CHECKS)/power_ratios.txt || status=1; \
	cat $(CHECKS)/power_ratios.txt; exit $$status

# Clock trees at SS and FF, then power by group with the registers' clock-pin
# power, from the power runs above. The clock pins are measured in OpenROAD,
# the power check's own program, because the layout tool's internal power of
# a register differs from the power table by up to 7%.
GROUPS_OUT = $(CHECKS)/power_groups

.PHONY: power-groups
power-groups:
	@mkdir -p $(GROUPS_OUT)
	@$(foreach corner,slow fast,echo "clock trees: $(GROUPS_OUT)/breakdown_$(corner).txt"; \
	  $(call run_layout_script,flow/breakdown.tcl,CORNER=$(corner) \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" DESIGN_DB=$(LAYOUT)/6_final.odb \
	  DESIGN_SDC=constraints/csu_func.sdc DESIGN_SPEF=$(LAYOUT)/6_final.spef \
	  REPORT=$(GROUPS_OUT)/breakdown_$(corner).txt) > $(GROUPS_OUT)/breakdown_$(corner).log 2>&1 || exit 1; )
	@$(foreach load,$(POWER_LOADS),echo "power by group: $(GROUPS_OUT)/groups_$(load).txt"; \
	  LIB_FILES="$(filter-out $(SRAM_LIBS),$(call corner_libs,TT)) \
	  $(wildcard $(call POWER_OUT,$(load))/power/macro*.lib)" DESIGN_DB=$(call POWER_OUT,$(load))/layout/final.odb \
	  DESIGN_SPEF=$(call POWER_OUT,$(load))/parasitics/TT.spef PORTS_SDC=$(call POWER_OUT,$(load))/power/ports.sdc \
	  ACTIVITY=$(call POWER_OUT,$(load))/activity/activity.tcl REPORT=$(GROUPS_OUT)/registers_$(load).tsv \
	  openroad -no_splash -no_init -threads 1 -exit flow/clock_pin_power.tcl > $(GROUPS_OUT)/registers_$(load).log 2>&1 \
	  && python3 tests/checks/power_groups.py $(call POWER_OUT,$(load))/power/instances.tsv $(LAYOUT)/6_final.def \
	  --registers $(GROUPS_OUT)/registers_$(load).tsv --label $(load) --json $(GROUPS_OUT)/groups_$(load).json \
	  > $(GROUPS_OUT)/groups_$(load).txt || exit 1; )

check-fixtures:
	$(EXPECT) 1 $(CHECKS)/fixtures/x.log -p 'X CHECK FAIL: vtx_ready is x' -- \
	  tools/checks/x_check.sh rtl $(CHECKS)/fixtures/x $(FIXTURES)/x_unreset_csu.sv rtl/csu_reset_sync.sv
	$(EXPECT) 1 $(CHECKS)/fixtures/idle_sram.log -p '^IDLE SRAM FAIL: g_pktq\[1\]\.g_part\[2\]\.u_ram\.u_macro ce_in at .* reset window' -- \
	  env IDLE_SRAM_PLUSARGS=+force_enable tools/checks/idle_sram.sh rtl $(CHECKS)/fixtures/idle_sram $(RTL_FILES)
	$(EXPECT) 1 $(CHECKS)/fixtures/idle_gate.log -p '^IDLE SRAM FAIL: u_cg_intake\.u_icg ENA at .* reset window' -- \
	  env IDLE_SRAM_PLUSARGS=+force_gate tools/checks/idle_sram.sh rtl $(CHECKS)/fixtures/idle_gate $(RTL_FILES)
	$(EXPECT) 1 $(CHECKS)/fixtures/idle_commit.log -p '^IDLE SRAM FAIL: g_pktq\[1\]\.g_part\[2\]\.u_ram\.u_macro ce_in at .* commit window cycle 2001 ' -- \
	  env IDLE_SRAM_PLUSARGS=+force_enable=commit tools/checks/idle_sram.sh rtl $(CHECKS)/fixtures/idle_commit $(RTL_FILES)
	$(EXPECT) 1 $(CHECKS)/fixtures/idle_traffic.log -p '^IDLE SRAM FAIL: u_cg_intake\.u_icg ENA at .* traffic window cycle 2001 ' -- \
	  env IDLE_SRAM_PLUSARGS=+force_gate=traffic tools/checks/idle_sram.sh rtl $(CHECKS)/fixtures/idle_traffic $(RTL_FILES)
	$(EXPECT) 1 $(CHECKS)/fixtures/idle_bist.log -p '^IDLE SRAM FAIL: g_pktq\[1\]\.g_part\[2\]\.u_ram\.u_macro ce_in at .* bist window cycle 2001 ' -- \
	  env IDLE_SRAM_PLUSARGS=+force_enable=bist tools/checks/idle_sram.sh rtl $(CHECKS)/fixtures/idle_bist $(RTL_FILES)
	$(EXPECT) 1 $(CHECKS)/fixtures/idle_bist_limit.log -p '^IDLE SRAM FAIL: bist window never opened' -- \
	  env IDLE_SRAM_PLUSARGS=+bist_limit=1000 tools/checks/idle_sram.sh rtl $(CHECKS)/fixtures/idle_bist_limit $(RTL_FILES)
	$(EXPECT) 1 $(CHECKS)/fixtures/slvt.log -p 'SLVT is 40.0%' -- \
	  python3 tests/checks/vt_share.py $(FIXTURES)/slvt_share_40.v --design design.json
	$(EXPECT) 1 $(CHECKS)/fixtures/handoff_corners.log -p "^FAIL csu_ff.lib: clock-to-output below csu_tt.lib's .*(not below: \['ras_valid'\]" -- \
	  python3 tests/checks/handoff_check.py --handoff $(FIXTURES)/handoff_corners --modes func --corners ss tt ff --only corners
	$(EXPECT) 1 $(CHECKS)/fixtures/handoff_sdc.log -p '^FAIL csu_func.sdc sources nothing' -- \
	  python3 tests/checks/handoff_check.py --handoff $(FIXTURES)/handoff_sdc --modes func --corners ss --only sdc
	$(EXPECT) 1 $(CHECKS)/fixtures/scan.log -p 'chain 9: after 1 flops' -p '^  9 .* none  FAIL' -- \
	  tests/checks/scan_check.sh $(CHECKS)/fixtures/scan $(FIXTURES)/scan_broken_chain.v
	$(EXPECT) 1 $(CHECKS)/fixtures/slew.log -p '^CLOCK SLEW FAIL: 36 slews' -- tests/checks/clock_slew.sh \
	  $(CHECKS)/fixtures/slew $(FIXTURES)/clock_slew_tree.def limit=$(FIXTURES)/clock_slew_limit.sdc
	$(EXPECT) 0 $(CHECKS)/fixtures/slew_free.log -p '^No set_max_transition -clock_path' -- tests/checks/clock_slew.sh \
	  $(CHECKS)/fixtures/slew_free $(FIXTURES)/clock_slew_tree.def free=$(FIXTURES)/clock_slew_free.sdc
	$(EXPECT) 1 $(CHECKS)/fixtures/unit.log -p '^FAIL  fp_add ' -p 'mismatch: got 40400000 expected 40400001' \
	  -p '^unit: 0 passed, 1 failed' -- env UNIT_SIM='$(UNIT_SIM)' python3 tests/unit/run.py \
	  --out $(CHECKS)/fixtures/unit --only fp_add --vectors tests/fixtures/unit/wrong_sum
	$(EXPECT) 0 $(CHECKS)/fixtures/power.log -p '^POWER RATIOS PASS: partial 42.9% (limit 45.0%), idle 12.0%' -- \
	  python3 tests/checks/power_ratios.py $(addprefix $(FIXTURES)/power/,full.json partial.json idle.json)
	$(EXPECT) 1 $(CHECKS)/fixtures/power_idle.log -p '^idle .* 18.0%   15.0%  FAIL' \
	  -p '^POWER RATIOS FAIL: idle standard-cell power is 18.0% of full load, over 15.0%' -- \
	  python3 tests/checks/power_ratios.py $(addprefix $(FIXTURES)/power/,full.json partial.json idle_over.json)
	$(EXPECT) 1 $(CHECKS)/fixtures/power_figure.log -p '^POWER RATIOS FAIL: partial report .* has no figure macro_power_mw' -- \
	  python3 tests/checks/power_ratios.py $(addprefix $(FIXTURES)/power/,full.json partial_no_macro.json idle.json)
	$(EXPECT) 1 $(CHECKS)/fixtures/power_full.log -p '^POWER RATIOS FAIL: full-load standard-cell power is 70.0 mW, over 60.0 mW' -- \
	  python3 tests/checks/power_ratios.py $(addprefix $(FIXTURES)/power/,full.json partial.json idle.json) --full-limit-mw 60
	$(EXPECT) 1 $(CHECKS)/fixtures/hold_buffers.log -p '^HOLD BUFFERS FAIL: 3 hold buffers .limit 2.' -- \
	  python3 tests/checks/cell_census.py $(FIXTURES)/hold_buffers.def --hold-limit 2
	$(EXPECT) 1 $(CHECKS)/fixtures/power_layouts.log -p '^POWER RATIOS FAIL: the idle and full reports .* of build/flow/.*/6_final.def' -- \
	  python3 tests/checks/power_ratios.py $(addprefix $(FIXTURES)/power/,full.json partial.json idle_other_layout.json)

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
ROUTE_REPORT := $(BUILD)/route_report.txt

$(ROUTE_REPORT): $(RESULTS)/6_final.gds
	$(call run_layout_script,flow/route_report.tcl,FLOW_HOME=$(FLOW_HOME) DESIGN_DB=$(RESULTS)/6_final.odb \
	  DESIGN_SDC=$(CURDIR)/constraints/csu_func.sdc DESIGN_SPEF=$(RESULTS)/6_final.spef REPORT=$@ \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)")

route-check: $(ROUTE_REPORT)
	python3 tests/route_check.py --drc $(REPORTS)/5_route_drc.rpt --report $(ROUTE_REPORT)

# The case holds a router violation and a negative slack, which the check must refuse
route-check-fixture:
	@if python3 tests/route_check.py --drc tests/cases/route_check/drc.rpt --report tests/cases/route_check/report.txt \
	     --pending /dev/null > $(BUILD)/route_case.log 2>&1; then \
	  cat $(BUILD)/route_case.log; echo "route check passed a layout that it must refuse"; exit 1; \
	elif grep -q '^ROUTE CHECK FAIL: 1 router violations; setup slack -12.5' $(BUILD)/route_case.log; then \
	  echo "route check refused the case, as it must"; \
	else \
	  cat $(BUILD)/route_case.log; echo "route check failed the case for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Clock tree and utilization of the routed layout
# ----------------------------------------------------------------------------
# Registers within the tree's 30 ps bound of their mean; SRAM clock pins
# 40 ps ahead of it, within 20 ps (Floorplan, Clock tree)
clock-report: $(LAYOUT)/6_final.gds
	@mkdir -p $(CHECKS)
	$(call run_layout_script,flow/clock_report.tcl,DESIGN_DB=$(LAYOUT)/6_final.odb \
	  DESIGN_SDC=$(LAYOUT)/6_final.sdc DESIGN_SPEF=$(LAYOUT)/6_final.spef REPORT=$(CHECKS)/clock_report.txt \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" SKEW_BOUND_PS=30 SRAM_LEAD_PS=40 SRAM_LEAD_TOLERANCE_PS=20)

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Rewrites the feed points in signoff/csu.toml from the routed grid; commit
# the result with any change of the grid
bump-sources: $(RESULTS)/6_final.gds
	python3 flow/bump_sources.py $(RESULTS)/6_final.def --config signoff/csu.toml

# Drop at full load with one feed point a bump, on the crossing of its own M8
# and M9 straps nearest its centre: the figure for a bump connection that
# lacks the 16 um pad. The run uses a copy of the project whose sign-off
# configuration has the one-point feed list; everything else is linked.
ONE_POINT ?= build/one_point

ir-one-point: $(LAYOUT)/6_final.gds
	rm -rf $(ONE_POINT) && mkdir -p $(ONE_POINT)/signoff
	for entry in $(filter-out build signoff,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(ONE_POINT)/$$entry; done
	ln -s $(realpath build) $(ONE_POINT)/build
	cp -r signoff/. $(ONE_POINT)/signoff/
	python3 flow/bump_sources.py $(LAYOUT)/6_final.def --config $(ONE_POINT)/$(SIGNOFF_CONFIG) --one-point
	cd $(ONE_POINT) && $(SIGNOFF) --only power,ir -j 2 --out build/signoff/$(POWER_PREFIX)ir_one_point

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off run and then the project's own checks on the final
# layout. Side by side, with the hand-off views also building, the machine's
# 47 GB ran out and the run's own process (11.6 GB) was killed, so they run
# one after the other; -k runs the own checks even where the run fails. The own checks are logged
# to build/checks/own_checks.log. SIGNOFF_FLAGS=--release applies the
# release bars.
SIGNOFF_JOBS ?= 4
OWN_CHECKS    = check-x check-idle-sram check-slvt check-scan check-bist-netlist check-clock-slew clock-report \
                power-ratios check-fixtures
SIGNOFF_FLAGS ?=

.PHONY: signoff-run own-checks ir-one-point signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0

# make signoff signs off one release: its layout (releases 1.2 to 1.4 also
# need the ECO layout, whose DEF their frozen table starts from), its whole
# sign-off run and every own check on that layout. Two whole runs do not
# fit in the machine's 47 GB side by side (the ECO run's own process was
# killed at 14 GB), so releases are signed off one at a time.
RELEASE ?= 1.4

signoff: signoff-$(RELEASE)

signoff-1.1: eco
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-eco || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

signoff-1.0: $(RESULTS)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks LAYOUT=$(RESULTS) || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/csu

own-checks:
	@mkdir -p $(CHECKS)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check CHECK_DEF=$(LAYOUT)/6_final.def X_NETLIST=$(LAYOUT)/6_final.v \
	    || { status=1; echo "=== $$check failed"; }; \
	done > $(CHECKS)/own_checks.log 2>&1; \
	grep '^===' $(CHECKS)/own_checks.log; \
	exit $$status

# ----------------------------------------------------------------------------
# ECO 1: core idle status
# ----------------------------------------------------------------------------
# The release layout is built as above and stays as it is. The ECO's RTL and
# testbench change is a patch, applied to a copy of the sources. The copy is
# synthesized only as the reference of the equivalence check, and the ECO
# stage edits the routed release database.
ECO_PATCHES := eco/core_idle.patch
ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_RESULTS := $(BUILD)/results/asap7/csu/eco
ECO_FLOW     = $(FLOW) FLOW_VARIANT=eco

STAGE_INPUTS_eco_src = $(ECO_PATCHES) design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v tb/cells/*.v))
STAGE_INPUTS_eco     = flow/eco_core_idle.tcl

.PHONY: eco eco-sources eco-synth eco-bench

$(ECO)/sources.done: $(STAMPS)/eco_src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json
	touch $@

eco-sources: $(ECO)/sources.done

$(ECO)/synth/csu.v: $(ECO)/sources.done tools/synth.tcl constraints/csu_func.sdc
	@mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" > $(ECO)/synth/files.f
	$(call run_synthesis,$(ECO)/synth/files.f,$(ECO)/synth)

eco-synth: $(ECO)/synth/csu.v

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(STAMPS)/eco.sum
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_core_idle.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds
	$(call run_layout_script,flow/write_def.tcl,DESIGN_DB=$(ECO_RESULTS)/6_final.odb DEF_FILE=$(ECO_RESULTS)/6_final.def)

eco: $(ECO_RESULTS)/6_final.gds $(ECO)/synth/csu.v

# The own checks read the ECO's layout, its patched sources and its sign-off
# configuration; the one-point drop is among them
ECO_CHECK_VARS = LAYOUT=$(ECO_RESULTS) CHECKS=build/checks_eco SIGNOFF_CONFIG=signoff/csu_eco.toml \
                 DESIGN_JSON=$(ECO_SRC)/design.json BENCH_SOURCES=$(CURDIR)/$(ECO_SRC) POWER_PREFIX=eco_ \
                 ONE_POINT=build/one_point_eco

.PHONY: signoff-run-eco own-checks-eco

# The ECO's testbench runs on the patched RTL; its layout runs in make signoff
eco-bench: $(ECO)/sources.done
	signoff run signoff/csu_eco.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/eco_bench

# The release bars judge the record, so the run that first records the
# ECO's figures takes ECO_SIGNOFF_FLAGS=--record instead
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff-run-eco: eco
	signoff run signoff/csu_eco.toml -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) --out build/signoff/csu_eco

own-checks-eco: eco
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS) OWN_CHECKS="$(OWN_CHECKS) ir-one-point"

# ----------------------------------------------------------------------------
# Release 1.2: power and area recovery
# ----------------------------------------------------------------------------
# A second implementation of release 1.1's RTL (the ECO's patched source
# copy, synthesized as above) with the settings and hooks of flow/recovery.
# Release 1.0 and 1.1 are built as before and stay as they are.
RECOVERY         := $(BUILD)/results/asap7/csu/recovery
RECOVERY_SYNTH   := build/recovery/synth
RECOVERY_REPORTS := $(BUILD)/reports/asap7/csu/recovery
RECOVERY_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(CURDIR)/flow/recovery/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
                      NUM_CORES=$(NUM_CORES) $(LAYOUT_FLOW_VARS) \
                      DONT_USE_CELLS='$(RECOVERY_DONT_USE)' \
                      -o $(CURDIR)/$(RECOVERY)/1_2_yosys.v -o $(CURDIR)/$(RECOVERY)/1_2_yosys.sdc
RECOVERY_KEEP     = $(foreach file,$(1),-o $(CURDIR)/$(RECOVERY)/$(file).odb -o $(CURDIR)/$(RECOVERY)/$(file).sdc)

STAGE_INPUTS_recovery_floorplan = $(STAGE_INPUTS_floorplan) flow/recovery/config.mk flow/recovery/pins_release11.tcl
STAGE_INPUTS_recovery_place     = $(STAGE_INPUTS_place) flow/recovery/pins_hold.tcl flow/recovery/global_place.tcl \
                                  tools/port_policy.tcl
STAGE_INPUTS_recovery_cts       = $(STAGE_INPUTS_cts) flow/recovery/post_cts.tcl flow/recovery/scan_order.tcl \
                                  flow/recovery/hold_classes.tcl tools/hold_policy.tcl tools/port_policy.tcl
STAGE_INPUTS_recovery_route     = $(STAGE_INPUTS_route) flow/recovery/route_eco.tcl flow/recovery/vt_swap.tcl \
                                  flow/recovery/clock_eco.tcl flow/recovery/global_route.tcl \
                                  flow/recovery/port_buffers.tcl flow/recovery/route_clean.tcl \
                                  tools/hold_policy.tcl tools/port_policy.tcl

.PHONY: recovery-pins recovery-synth recovery-place recovery-cts recovery-route recovery

$(RECOVERY_SYNTH)/csu.v: $(ECO)/sources.done tools/synth_recovery.tcl constraints/csu_func.sdc
	@mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" > $(@D)/files.f
	$(call run_recovery_synthesis,$(@D)/files.f,$(@D))
	@cat $(@D)/vt_mix.txt

$(RECOVERY)/1_2_yosys.v: $(RECOVERY_SYNTH)/csu.v
	@mkdir -p $(@D)
	cp $< $@
	cp $(SYNTH_SDC) $(RECOVERY)/1_2_yosys.sdc

$(RECOVERY)/2_floorplan.odb: $(RECOVERY)/1_2_yosys.v $(STAMPS)/recovery_floorplan.sum
	rm -f $(RECOVERY)/1_synth.* $(RECOVERY)/[2-6]_*
	$(RECOVERY_FLOW) floorplan

$(RECOVERY)/3_place.odb: $(RECOVERY)/2_floorplan.odb $(STAMPS)/recovery_place.sum
	rm -f $(RECOVERY)/[3-6]_*
	$(RECOVERY_FLOW) $(call RECOVERY_KEEP,2_floorplan) place
	$(RECOVERY_FLOW) $(call RECOVERY_KEEP,2_floorplan) place_repair_timing
	cp $(RECOVERY)/3_6_place_repair_timing.odb $(RECOVERY)/3_place.odb

$(RECOVERY)/4_cts.odb: $(RECOVERY)/3_place.odb $(STAMPS)/recovery_cts.sum
	rm -f $(RECOVERY)/[4-6]_*
	$(RECOVERY_FLOW) $(call RECOVERY_KEEP,2_floorplan 3_place) cts

$(RECOVERY)/5_route.odb: $(RECOVERY)/4_cts.odb $(STAMPS)/recovery_route.sum
	rm -f $(RECOVERY)/[5-6]_*
	$(RECOVERY_FLOW) $(call RECOVERY_KEEP,2_floorplan 3_place 4_cts) route

$(RECOVERY)/6_final.gds: $(RECOVERY)/5_route.odb
	$(RECOVERY_FLOW) $(call RECOVERY_KEEP,2_floorplan 3_place 4_cts 5_route) finish
	$(call run_layout_script,flow/write_def.tcl,DESIGN_DB=$(RECOVERY)/6_final.odb DEF_FILE=$(RECOVERY)/6_final.def)

# Checks of the release 1.2 layout, as those of release 1.0 above
RECOVERY_CONFIG     := signoff/csu_recovery.toml
RECOVERY_PLACED_DEF := $(BUILD)/recovery_placed.def
RECOVERY_ROUTE      := $(BUILD)/recovery_route_report.txt
RECOVERY_EQUIV      := $(BUILD)/recovery_equivalence

.PHONY: recovery-early recovery-floorplan-check recovery-route-check recovery-equivalence recovery-bench

$(RECOVERY_PLACED_DEF): $(RECOVERY)/3_place.odb
	$(call run_layout_script,flow/write_def.tcl,DESIGN_DB=$< DEF_FILE=$@)

recovery-early: $(RECOVERY_PLACED_DEF)
	signoff run $(RECOVERY_CONFIG) --early $(RECOVERY_PLACED_DEF) -j $(NUM_CORES) --out build/signoff/recovery_early

recovery-floorplan-check: $(RECOVERY_PLACED_DEF)
	python3 tests/floorplan_check.py --def $(RECOVERY_PLACED_DEF) --config flow/config.mk \
	  --synth-report $(RECOVERY_SYNTH)/cell_area.txt

$(RECOVERY_ROUTE): $(RECOVERY)/6_final.gds
	$(call run_layout_script,flow/route_report.tcl,FLOW_HOME=$(FLOW_HOME) DESIGN_DB=$(RECOVERY)/6_final.odb \
	  DESIGN_SDC=$(CURDIR)/constraints/csu_func.sdc DESIGN_SPEF=$(RECOVERY)/6_final.spef REPORT=$@ \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)")

recovery-route-check: $(RECOVERY_ROUTE)
	python3 tests/route_check.py --drc $(RECOVERY_REPORTS)/5_route_drc.rpt --report $(RECOVERY_ROUTE)

# The last netlist against the patched RTL
recovery-equivalence: $(RECOVERY)/6_final.gds $(RECOVERY_SYNTH)/csu.v
	rm -rf $(RECOVERY_EQUIV) && mkdir -p $(RECOVERY_EQUIV)/reference $(RECOVERY_EQUIV)/netlist
	cp -r $(RECOVERY_SYNTH)/stages $(RECOVERY_EQUIV)/stages
	$(call write_reference,$(RECOVERY_SYNTH)/files.f,$(RECOVERY_EQUIV)/reference/csu_ref.v)
	$(call run_layout_script,tools/eq_netlist.tcl,DESIGN_DB=$(RECOVERY)/6_final.odb NETLIST=$(RECOVERY_EQUIV)/netlist/csu_placed.v)
	$(call write_equivalence_job,$(RECOVERY_EQUIV),csu_placed.v)
	$(call run_equivalence,$(RECOVERY_EQUIV))

recovery-bench: $(ECO)/sources.done
	signoff run $(RECOVERY_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/recovery_bench

# The whole run of release 1.2 applies the release bars; its figures were
# recorded by short runs beforehand (runs/signoff.csv)
RECOVERY_SIGNOFF_FLAGS ?= --release
RECOVERY_CHECK_VARS = LAYOUT=$(RECOVERY) CHECKS=build/checks_recovery SIGNOFF_CONFIG=$(RECOVERY_CONFIG) \
                      DESIGN_JSON=$(ECO_SRC)/design.json BENCH_SOURCES=$(CURDIR)/$(ECO_SRC) POWER_PREFIX=recovery_ \
                      ONE_POINT=build/one_point_recovery POWER_RATIO_ARGS='--full-limit-mw 70.9' HOLD_LIMIT=7000

.PHONY: signoff-run-recovery own-checks-recovery

signoff-1.2: $(RECOVERY)/6_final.gds eco
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-recovery || status=1; \
	$(MAKE) --no-print-directory own-checks-recovery || status=1; \
	exit $$status

signoff-run-recovery: $(RECOVERY)/6_final.gds eco
	signoff run $(RECOVERY_CONFIG) -j $(SIGNOFF_JOBS) $(RECOVERY_SIGNOFF_FLAGS) --out build/signoff/csu_recovery

own-checks-recovery: $(RECOVERY)/6_final.gds eco
	$(MAKE) --no-print-directory own-checks $(RECOVERY_CHECK_VARS) OWN_CHECKS="$(OWN_CHECKS) ir-one-point check-hold-buffers"

# The pins of release 1.1, written again from its routed DEF; the result is
# committed
recovery-pins: $(ECO_RESULTS)/6_final.gds
	python3 flow/recovery/pin_copy.py $(ECO_RESULTS)/6_final.def > flow/recovery/pins_release11.tcl

recovery-synth: $(RECOVERY)/1_2_yosys.v
recovery-place: $(RECOVERY)/3_place.odb
recovery-cts:   $(RECOVERY)/4_cts.odb
recovery-route: $(RECOVERY)/5_route.odb
recovery:       $(RECOVERY)/6_final.gds


# ----------------------------------------------------------------------------
# Release 1.3: clock gating
# ----------------------------------------------------------------------------
# Release 1.1's RTL (the ECO's patched copy), synthesized with clock gates
# inferred from register enables, and laid out with the settings and hooks
# of flow/gating. Releases 1.0, 1.1 and 1.2 are built as before.
GATING         := $(BUILD)/results/asap7/csu/gating
GATING_SYNTH   := build/gating/synth
GATING_REPORTS := $(BUILD)/reports/asap7/csu/gating
GATING_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(CURDIR)/flow/gating/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
                    NUM_CORES=$(NUM_CORES) $(LAYOUT_FLOW_VARS) \
                    DONT_USE_CELLS='$(RECOVERY_DONT_USE)' \
                    -o $(CURDIR)/$(GATING)/1_2_yosys.v -o $(CURDIR)/$(GATING)/1_2_yosys.sdc
GATING_KEEP     = $(foreach file,$(1),-o $(CURDIR)/$(GATING)/$(file).odb -o $(CURDIR)/$(GATING)/$(file).sdc)

STAGE_INPUTS_gating_synth     = tools/synth_gating.tcl tools/gating.mk constraints/csu_func.sdc
STAGE_INPUTS_gating_floorplan = $(STAGE_INPUTS_recovery_floorplan) flow/gating/config.mk flow/gating/floorplan.tcl
STAGE_INPUTS_gating_place     = $(STAGE_INPUTS_recovery_place)
STAGE_INPUTS_gating_cts       = $(STAGE_INPUTS_recovery_cts)
STAGE_INPUTS_gating_route     = $(STAGE_INPUTS_recovery_route) flow/gating/route_eco.tcl flow/gating/hold_guard.tcl flow/gating/clock_bound.tcl

.PHONY: gating-synth gating-place gating-cts gating-route gating

$(GATING_SYNTH)/csu.v: $(ECO)/sources.done $(STAMPS)/gating_synth.sum
	@mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" > $(@D)/files.f
	$(call run_gating_synthesis,$(@D)/files.f,$(@D))
	@cat $(@D)/vt_mix.txt

$(GATING)/1_2_yosys.v: $(GATING_SYNTH)/csu.v
	@mkdir -p $(@D)
	cp $< $@
	cp $(SYNTH_SDC) $(GATING)/1_2_yosys.sdc

$(GATING)/2_floorplan.odb: $(GATING)/1_2_yosys.v $(STAMPS)/gating_floorplan.sum
	rm -f $(GATING)/1_synth.* $(GATING)/[2-6]_*
	$(GATING_FLOW) floorplan

$(GATING)/3_place.odb: $(GATING)/2_floorplan.odb $(STAMPS)/gating_place.sum
	rm -f $(GATING)/[3-6]_*
	$(GATING_FLOW) $(call GATING_KEEP,2_floorplan) place
	$(GATING_FLOW) $(call GATING_KEEP,2_floorplan) place_repair_timing
	cp $(GATING)/3_6_place_repair_timing.odb $(GATING)/3_place.odb

$(GATING)/4_cts.odb: $(GATING)/3_place.odb $(STAMPS)/gating_cts.sum
	rm -f $(GATING)/[4-6]_*
	$(GATING_FLOW) $(call GATING_KEEP,2_floorplan 3_place) cts

$(GATING)/5_route.odb: $(GATING)/4_cts.odb $(STAMPS)/gating_route.sum
	rm -f $(GATING)/[5-6]_*
	$(GATING_FLOW) $(call GATING_KEEP,2_floorplan 3_place 4_cts) route

$(GATING)/6_final.gds: $(GATING)/5_route.odb
	$(GATING_FLOW) $(call GATING_KEEP,2_floorplan 3_place 4_cts 5_route) finish
	$(call run_layout_script,flow/write_def.tcl,DESIGN_DB=$(GATING)/6_final.odb DEF_FILE=$(GATING)/6_final.def)

# Checks of the release 1.3 layout, as those of release 1.2 above
GATING_CONFIG     := signoff/csu_clock_gating.toml
GATING_PLACED_DEF := $(BUILD)/gating_placed.def
GATING_ROUTE      := $(BUILD)/gating_route_report.txt
GATING_EQUIV      := $(BUILD)/gating_equivalence

.PHONY: gating-early gating-floorplan-check gating-route-check gating-equivalence gating-bench

$(GATING_PLACED_DEF): $(GATING)/3_place.odb
	$(call run_layout_script,flow/write_def.tcl,DESIGN_DB=$< DEF_FILE=$@)

gating-early: $(GATING_PLACED_DEF)
	signoff run $(GATING_CONFIG) --early $(GATING_PLACED_DEF) -j $(NUM_CORES) --out build/signoff/gating_early

gating-floorplan-check: $(GATING_PLACED_DEF)
	python3 tests/floorplan_check.py --def $(GATING_PLACED_DEF) --config flow/config.mk \
	  --synth-report $(GATING_SYNTH)/cell_area.txt

$(GATING_ROUTE): $(GATING)/6_final.gds
	$(call run_layout_script,flow/route_report.tcl,FLOW_HOME=$(FLOW_HOME) DESIGN_DB=$(GATING)/6_final.odb \
	  DESIGN_SDC=$(CURDIR)/constraints/csu_func.sdc DESIGN_SPEF=$(GATING)/6_final.spef REPORT=$@ \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)")

gating-route-check: $(GATING_ROUTE)
	python3 tests/route_check.py --drc $(GATING_REPORTS)/5_route_drc.rpt --report $(GATING_ROUTE)

# The last netlist against the patched RTL, with the hints of the gates
gating-equivalence: $(GATING)/6_final.gds $(GATING_SYNTH)/csu.v
	rm -rf $(GATING_EQUIV) && mkdir -p $(GATING_EQUIV)/reference $(GATING_EQUIV)/netlist
	cp -r $(GATING_SYNTH)/hints $(GATING_EQUIV)/hints
	$(call write_reference,$(GATING_SYNTH)/files.f,$(GATING_EQUIV)/reference/csu_ref.v)
	$(call run_layout_script,tools/eq_netlist.tcl,DESIGN_DB=$(GATING)/6_final.odb NETLIST=$(GATING_EQUIV)/netlist/csu_placed.v)
	$(call write_gating_equivalence_job,$(GATING_EQUIV),csu_placed.v)
	$(call run_equivalence,$(GATING_EQUIV))

gating-bench: $(ECO)/sources.done
	signoff run $(GATING_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/gating_bench

# The whole run of release 1.3 applies the release bars; its figures are
# recorded beforehand by short runs on the same layout (runs/signoff.csv).
# The run and the own checks go side by side: together they fit the
# machine's memory, where two whole runs do not.
GATING_SIGNOFF_FLAGS ?= --release
GATING_CHECK_VARS = LAYOUT=$(GATING) CHECKS=build/checks_gating SIGNOFF_CONFIG=$(GATING_CONFIG) \
                    DESIGN_JSON=$(ECO_SRC)/design.json BENCH_SOURCES=$(CURDIR)/$(ECO_SRC) POWER_PREFIX=gating_ \
                    ONE_POINT=build/one_point_gating POWER_RATIO_ARGS='--full-limit-mw 58.9' HOLD_LIMIT=7000

.PHONY: signoff-1.3 signoff-run-gating signoff-run-gating-built own-checks-gating

# The whole run is started without prerequisites: both halves would
# otherwise rewrite the same stage stamps at once
signoff-1.3: $(GATING)/6_final.gds eco
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-gating-built > build/signoff_run_gating.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory own-checks-gating || status=1; \
	wait $$run || status=1; \
	tail -5 build/signoff_run_gating.log; \
	exit $$status

signoff-run-gating: $(GATING)/6_final.gds eco
	$(MAKE) --no-print-directory signoff-run-gating-built

signoff-run-gating-built:
	signoff run $(GATING_CONFIG) -j $(SIGNOFF_JOBS) $(GATING_SIGNOFF_FLAGS) --out build/signoff/csu_clock_gating

own-checks-gating: $(GATING)/6_final.gds eco
	$(MAKE) --no-print-directory own-checks $(GATING_CHECK_VARS) \
	  OWN_CHECKS="$(OWN_CHECKS) ir-one-point check-hold-buffers hold-report"

gating-synth: $(GATING)/1_2_yosys.v
gating-place: $(GATING)/3_place.odb
gating-cts:   $(GATING)/4_cts.odb
gating-route: $(GATING)/5_route.odb
gating:       $(GATING)/6_final.gds


# ----------------------------------------------------------------------------
# Release 1.4: vertex queue and output pool mends
# ----------------------------------------------------------------------------
# Release 1.1's patched copy with a second patch for the RTL and testbench
# mends, synthesized and laid out with release 1.3's settings and hooks
# (flow/mend). Releases 1.0 to 1.3 are built as before.
MEND_PATCHES  := $(ECO_PATCHES) eco/reset_latency.patch
MEND          := build/mend
MEND_SRC      := $(MEND)/src
MEND_SYNTH    := $(MEND)/synth
MEND_RESULTS  := $(BUILD)/results/asap7/csu/mend
MEND_REPORTS  := $(BUILD)/reports/asap7/csu/mend
MEND_FLOW      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/flow/mend/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
                   NUM_CORES=$(NUM_CORES) $(LAYOUT_FLOW_VARS) \
                   DONT_USE_CELLS='$(RECOVERY_DONT_USE)' \
                   -o $(CURDIR)/$(MEND_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(MEND_RESULTS)/1_2_yosys.sdc
MEND_KEEP      = $(foreach file,$(1),-o $(CURDIR)/$(MEND_RESULTS)/$(file).odb -o $(CURDIR)/$(MEND_RESULTS)/$(file).sdc)

STAGE_INPUTS_mend_src       = $(STAGE_INPUTS_eco_src) eco/reset_latency.patch eco/design_json.py
STAGE_INPUTS_mend_rtl       = $(sort $(wildcard $(MEND_SRC)/rtl/*.sv))
STAGE_INPUTS_mend_synth     = $(STAGE_INPUTS_gating_synth)
STAGE_INPUTS_mend_floorplan = $(STAGE_INPUTS_gating_floorplan) flow/mend/config.mk
STAGE_INPUTS_mend_place     = $(STAGE_INPUTS_gating_place)
STAGE_INPUTS_mend_cts       = $(STAGE_INPUTS_gating_cts)
STAGE_INPUTS_mend_route     = $(STAGE_INPUTS_gating_route) flow/mend/route_eco.tcl

.PHONY: mend-sources mend-synth mend-place mend-cts mend-route mend

# The patched copy's design description also lists the new bench runs
$(MEND)/sources.done: $(STAMPS)/mend_src.sum
	rm -rf $(MEND_SRC) && mkdir -p $(MEND_SRC)
	cp -r rtl tb design.json $(MEND_SRC)/
	for patch in $(MEND_PATCHES); do patch -p1 -s -d $(MEND_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py $(MEND_SRC)/design.json $(MEND_SRC) > $(MEND)/design.json
	mv $(MEND)/design.json $(MEND_SRC)/design.json
	touch $@

# Synthesis follows the copy's RTL alone, so a change of the bench keeps
# the layout
$(STAMPS)/mend_rtl.sum: $(MEND)/sources.done

$(MEND_SYNTH)/csu.v: $(STAMPS)/mend_rtl.sum $(STAMPS)/mend_synth.sum | $(MEND)/sources.done
	@mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('$(MEND_SRC)/design.json'))['files']))" > $(@D)/files.f
	$(call run_gating_synthesis,$(@D)/files.f,$(@D))
	@cat $(@D)/vt_mix.txt

$(MEND_RESULTS)/1_2_yosys.v: $(MEND_SYNTH)/csu.v
	@mkdir -p $(@D)
	cp $< $@
	cp $(SYNTH_SDC) $(MEND_RESULTS)/1_2_yosys.sdc

$(MEND_RESULTS)/2_floorplan.odb: $(MEND_RESULTS)/1_2_yosys.v $(STAMPS)/mend_floorplan.sum
	rm -f $(MEND_RESULTS)/1_synth.* $(MEND_RESULTS)/[2-6]_*
	$(MEND_FLOW) floorplan

$(MEND_RESULTS)/3_place.odb: $(MEND_RESULTS)/2_floorplan.odb $(STAMPS)/mend_place.sum
	rm -f $(MEND_RESULTS)/[3-6]_*
	$(MEND_FLOW) $(call MEND_KEEP,2_floorplan) place
	$(MEND_FLOW) $(call MEND_KEEP,2_floorplan) place_repair_timing
	cp $(MEND_RESULTS)/3_6_place_repair_timing.odb $(MEND_RESULTS)/3_place.odb

$(MEND_RESULTS)/4_cts.odb: $(MEND_RESULTS)/3_place.odb $(STAMPS)/mend_cts.sum
	rm -f $(MEND_RESULTS)/[4-6]_*
	$(MEND_FLOW) $(call MEND_KEEP,2_floorplan 3_place) cts

$(MEND_RESULTS)/5_route.odb: $(MEND_RESULTS)/4_cts.odb $(STAMPS)/mend_route.sum
	rm -f $(MEND_RESULTS)/[5-6]_*
	$(MEND_FLOW) $(call MEND_KEEP,2_floorplan 3_place 4_cts) route

$(MEND_RESULTS)/6_final.gds: $(MEND_RESULTS)/5_route.odb
	$(MEND_FLOW) $(call MEND_KEEP,2_floorplan 3_place 4_cts 5_route) finish
	$(call run_layout_script,flow/write_def.tcl,DESIGN_DB=$(MEND_RESULTS)/6_final.odb DEF_FILE=$(MEND_RESULTS)/6_final.def)

mend-sources: $(MEND)/sources.done
mend-synth:   $(MEND_RESULTS)/1_2_yosys.v
mend-place:   $(MEND_RESULTS)/3_place.odb
mend-cts:     $(MEND_RESULTS)/4_cts.odb
mend-route:   $(MEND_RESULTS)/5_route.odb
mend:         $(MEND_RESULTS)/6_final.gds

# Checks of the release 1.4 layout, as those of release 1.3 above
MEND_CONFIG     := signoff/csu_mend.toml
MEND_PLACED_DEF := $(BUILD)/mend_placed.def
MEND_ROUTE      := $(BUILD)/mend_route_report.txt
MEND_EQUIV      := $(BUILD)/mend_equivalence

.PHONY: mend-early mend-floorplan-check mend-route-check mend-equivalence mend-bench

$(MEND_PLACED_DEF): $(MEND_RESULTS)/3_place.odb
	$(call run_layout_script,flow/write_def.tcl,DESIGN_DB=$< DEF_FILE=$@)

mend-early: $(MEND_PLACED_DEF)
	signoff run $(MEND_CONFIG) --early $(MEND_PLACED_DEF) -j $(NUM_CORES) --out build/signoff/mend_early

mend-floorplan-check: $(MEND_PLACED_DEF)
	python3 tests/floorplan_check.py --def $(MEND_PLACED_DEF) --config flow/config.mk \
	  --synth-report $(MEND_SYNTH)/cell_area.txt

$(MEND_ROUTE): $(MEND_RESULTS)/6_final.gds
	$(call run_layout_script,flow/route_report.tcl,FLOW_HOME=$(FLOW_HOME) DESIGN_DB=$(MEND_RESULTS)/6_final.odb \
	  DESIGN_SDC=$(CURDIR)/constraints/csu_func.sdc DESIGN_SPEF=$(MEND_RESULTS)/6_final.spef REPORT=$@ \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)")

mend-route-check: $(MEND_ROUTE)
	python3 tests/route_check.py --drc $(MEND_REPORTS)/5_route_drc.rpt --report $(MEND_ROUTE)

# The last netlist against the patched RTL, with the hints of the gates
mend-equivalence: $(MEND_RESULTS)/6_final.gds $(MEND_SYNTH)/csu.v
	rm -rf $(MEND_EQUIV) && mkdir -p $(MEND_EQUIV)/reference $(MEND_EQUIV)/netlist
	cp -r $(MEND_SYNTH)/hints $(MEND_EQUIV)/hints
	$(call write_reference,$(MEND_SYNTH)/files.f,$(MEND_EQUIV)/reference/csu_ref.v)
	$(call run_layout_script,tools/eq_netlist.tcl,DESIGN_DB=$(MEND_RESULTS)/6_final.odb NETLIST=$(MEND_EQUIV)/netlist/csu_placed.v)
	$(call write_gating_equivalence_job,$(MEND_EQUIV),csu_placed.v)
	$(call run_equivalence,$(MEND_EQUIV))

# The testbench on the patched RTL, with its coverage and the mutants
mend-bench: $(MEND)/sources.done
	signoff run $(MEND_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/mend_bench

# The whole run of release 1.4 applies the release bars; its figures are
# recorded beforehand by short runs on the same layout (runs/signoff.csv)
MEND_SIGNOFF_FLAGS ?= --release
MEND_CHECK_VARS = LAYOUT=$(MEND_RESULTS) CHECKS=build/checks_mend SIGNOFF_CONFIG=$(MEND_CONFIG) \
                  DESIGN_JSON=$(MEND_SRC)/design.json BENCH_SOURCES=$(CURDIR)/$(MEND_SRC) POWER_PREFIX=mend_ \
                  ONE_POINT=build/one_point_mend POWER_RATIO_ARGS='--full-limit-mw 58.9' HOLD_LIMIT=7000

.PHONY: signoff-1.4 signoff-run-mend signoff-run-mend-built own-checks-mend

# The whole run is started without prerequisites: both halves would
# otherwise rewrite the same stage stamps at once
signoff-1.4: $(MEND_RESULTS)/6_final.gds eco
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-mend-built > build/signoff_run_mend.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory own-checks-mend || status=1; \
	wait $$run || status=1; \
	tail -5 build/signoff_run_mend.log; \
	exit $$status

signoff-run-mend: $(MEND_RESULTS)/6_final.gds eco
	$(MAKE) --no-print-directory signoff-run-mend-built

signoff-run-mend-built:
	signoff run $(MEND_CONFIG) -j $(SIGNOFF_JOBS) $(MEND_SIGNOFF_FLAGS) --out build/signoff/csu_mend

own-checks-mend: $(MEND_RESULTS)/6_final.gds eco
	$(MAKE) --no-print-directory own-checks $(MEND_CHECK_VARS) \
	  OWN_CHECKS="$(OWN_CHECKS) ir-one-point check-hold-buffers hold-report"


# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view comes from the routed layout as it stands, so the hand-off never
# starts the flow: 6_final.odb is its only input that make knows of.
HANDOFF_DIR_1.4    := build/handoff
HANDOFF_DIR_1.3    := build/handoff_gating
HANDOFF_DIR_1.2    := build/handoff_recovery
HANDOFF_DIR_1.1    := build/handoff_eco
HANDOFF_DIR_1.0    := build/handoff_release10
HANDOFF_LAYOUT_1.4 := $(MEND_RESULTS)
HANDOFF_LAYOUT_1.3 := $(GATING)
HANDOFF_LAYOUT_1.2 := $(RECOVERY)
HANDOFF_LAYOUT_1.1 := $(ECO_RESULTS)
HANDOFF_LAYOUT_1.0 := $(RESULTS)
HANDOFF         := $(HANDOFF_DIR_$(RELEASE))
HANDOFF_CHECKS  := $(HANDOFF)/checks
HANDOFF_LAYOUT  := $(HANDOFF_LAYOUT_$(RELEASE))
HANDOFF_DB      := $(HANDOFF_LAYOUT)/6_final.odb
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_JOBS    ?= 4

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,csu.gds csu.odb csu.spef csu.def csu.v csu_pg.v csu.lef \
                  $(foreach mode,$(HANDOFF_MODES),csu_$(mode).sdc) \
                  $(foreach corner,$(HANDOFF_CORNERS),csu_$(corner).lib))
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/csu_$(corner).lib)

PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
HANDOFF_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach cell,fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256, \
                   $(PLATFORM_DIR)/lef/$(cell).lef)
HANDOFF_LIBS   = SS_LIB_FILES="$(call corner_libs,SS)" TT_LIB_FILES="$(call corner_libs,TT)" \
                 FF_LIB_FILES="$(call corner_libs,FF)" CORNERS="$(HANDOFF_CORNERS)" PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: handoff handoff-views handoff-check handoff-eco

# The views of the ECO layout (release 1.1)
handoff-eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_eco HANDOFF_LAYOUT=$(ECO_RESULTS)

handoff:
	@test -f $(HANDOFF_DB) || { echo "handoff: no routed layout $(HANDOFF_DB)"; exit 1; }
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-check

handoff-views: $(HANDOFF_VIEWS)

# The kit's extraction rules hold one model, so the flow's one SPEF serves
# every corner
$(HANDOFF)/csu.gds $(HANDOFF)/csu.odb $(HANDOFF)/csu.spef &: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF)/logs
	cp $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF)/csu.gds
	cp $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF)/csu.odb
	cp $(HANDOFF_LAYOUT)/6_final.spef $(HANDOFF)/csu.spef

$(HANDOFF)/csu.def $(HANDOFF)/csu.v $(HANDOFF)/csu_pg.v $(HANDOFF)/csu.lef &: $(HANDOFF)/csu.odb flow/handoff.tcl
	@echo "handoff: DEF, netlists and abstract ($(HANDOFF)/logs/views.log)"
	@$(call run_layout_script,flow/handoff.tcl,DESIGN_DB=$(HANDOFF)/csu.odb HANDOFF_DIR=$(HANDOFF) \
	  LIB_FILES="$(SLOW_LIBS)") > $(HANDOFF)/logs/views.log 2>&1 || (tail -20 $(HANDOFF)/logs/views.log; exit 1)

$(HANDOFF)/csu_%.sdc: constraints/csu_%.sdc $(HANDOFF)/csu.spef flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	@echo "handoff: $* constraints ($(HANDOFF)/logs/sdc_$*.log)"
	@$(call run_layout_script,flow/handoff_sdc.tcl,DESIGN_DB=$(HANDOFF)/csu.odb DESIGN_SPEF=$(HANDOFF)/csu.spef \
	  MODE_SDC=$< SDC_OUT=$@ REPORT=$(HANDOFF_CHECKS)/timing_$*_flow.txt $(HANDOFF_LIBS)) \
	  > $(HANDOFF)/logs/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF)/logs/sdc_$*.log; exit 1)

# Each corner's model in a session of its own
$(HANDOFF)/csu_%.lib: $(HANDOFF)/csu_func.sdc $(HANDOFF)/csu.spef flow/handoff_model.tcl
	@echo "handoff: $* timing model ($(HANDOFF)/logs/model_$*.log)"
	@$(call run_layout_script,flow/handoff_model.tcl,DESIGN_DB=$(HANDOFF)/csu.odb DESIGN_SPEF=$(HANDOFF)/csu.spef \
	  MODE_SDC=$(HANDOFF)/csu_func.sdc MODEL_OUT=$@ LIBRARY_NAME=csu_$* PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_FILES="$(call corner_libs,$(shell echo $* | tr a-z A-Z))") \
	  > $(HANDOFF)/logs/model_$*.log 2>&1 || (tail -20 $(HANDOFF)/logs/model_$*.log; exit 1)

# ----------------------------------------------------------------------------
# Hand-off checks
# ----------------------------------------------------------------------------
# Each standalone SDC must give the committed one's worst slack in both
# timers, the flow's and OpenSTA. The timers differ from each other by a few
# ps, so each is compared with itself. A session that fails leaves no
# report, which the verdict counts as a failure.
HANDOFF_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(HANDOFF_CHECKS)/timing_$(mode)_, \
                    sta_committed.txt sta_handoff.txt)) \
                  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/timing_$(mode)_flow_handoff.txt) \
                  $(addprefix $(HANDOFF_CHECKS)/,layout.txt models.txt netlist.txt)

handoff-check: $(HANDOFF_REPORTS)
	@set -o pipefail; python3 tests/checks/handoff_check.py --handoff $(HANDOFF) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) | tee $(HANDOFF_CHECKS)/verdict.txt

$(HANDOFF_CHECKS)/timing_%_sta_committed.txt: constraints/csu_%.sdc $(HANDOFF)/csu.v $(HANDOFF)/csu.spef
	@echo "handoff check: $* slack, committed SDC, OpenSTA"
	@$(HANDOFF_LIBS) NETLIST=$(HANDOFF)/csu.v SDC_FILE=$< SPEF=$(HANDOFF)/csu.spef REPORT=$@ COMMITTED=1 \
	  sta -no_init -exit tests/checks/handoff_timing.tcl > $(@:.txt=.log) 2>&1 || (tail -5 $(@:.txt=.log); rm -f $@)

$(HANDOFF_CHECKS)/timing_%_sta_handoff.txt: $(HANDOFF)/csu_%.sdc $(HANDOFF)/csu.v $(HANDOFF)/csu.spef
	@echo "handoff check: $* slack, standalone SDC, OpenSTA"
	@$(HANDOFF_LIBS) NETLIST=$(HANDOFF)/csu.v SDC_FILE=$< SPEF=$(HANDOFF)/csu.spef REPORT=$@ \
	  sta -no_init -exit tests/checks/handoff_timing.tcl > $(@:.txt=.log) 2>&1 || (tail -5 $(@:.txt=.log); rm -f $@)

$(HANDOFF_CHECKS)/timing_%_flow_handoff.txt: $(HANDOFF)/csu_%.sdc $(HANDOFF)/csu.odb $(HANDOFF)/csu.spef
	@echo "handoff check: $* slack, standalone SDC, layout timer"
	@$(call run_layout_script,tests/checks/handoff_timing.tcl,$(HANDOFF_LIBS) DESIGN_DB=$(HANDOFF)/csu.odb \
	  SDC_FILE=$< SPEF=$(HANDOFF)/csu.spef REPORT=$@) > $(@:.txt=.log) 2>&1 || (tail -5 $(@:.txt=.log); rm -f $@)

$(HANDOFF_CHECKS)/layout.txt: $(HANDOFF)/csu.def $(HANDOFF)/csu.lef $(HANDOFF_MODELS)
	@echo "handoff check: abstract and models against the DEF, OpenROAD"
	@LEF_FILES="$(HANDOFF_LEFS)" DEF_FILE=$(HANDOFF)/csu.def ABSTRACT=$(HANDOFF)/csu.lef MODELS="$(HANDOFF_MODELS)" \
	  REPORT=$@ openroad -no_init -exit tests/checks/handoff_layout.tcl > $(@:.txt=.log) 2>&1 \
	  || (tail -5 $(@:.txt=.log); rm -f $@)

$(HANDOFF_CHECKS)/models.txt: $(HANDOFF)/csu.v $(HANDOFF)/csu_func.sdc $(HANDOFF_MODELS)
	@echo "handoff check: models against the ports, OpenSTA"
	@LIB_FILES="$(SLOW_LIBS)" NETLIST=$(HANDOFF)/csu.v SDC_FILE=$(HANDOFF)/csu_func.sdc MODELS="$(HANDOFF_MODELS)" \
	  REPORT=$@ sta -no_init -exit tests/checks/handoff_models.tcl > $(@:.txt=.log) 2>&1 \
	  || (tail -5 $(@:.txt=.log); rm -f $@)

$(HANDOFF_CHECKS)/netlist.txt: $(HANDOFF)/csu_pg.v
	@echo "handoff check: netlist with supplies, OpenROAD"
	@LEF_FILES="$(HANDOFF_LEFS)" NETLIST=$< REPORT=$@ \
	  openroad -no_init -exit tests/checks/handoff_netlist.tcl > $(@:.txt=.log) 2>&1 || (tail -5 $(@:.txt=.log); rm -f $@)

# ----------------------------------------------------------------------------
# Throughput and latency at a pipe count
# ----------------------------------------------------------------------------
# PIPES is a package parameter, which no parameter override of the top
# reaches, so the bench of the newest release is built with a copy of its
# package that sets it
PIPES        ?= 3
BENCH_PIPES  := build/bench_pipes$(PIPES)
BENCH_RUNS   := throughput latency reset_vertex
BENCH_RTL     = $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('$(MEND_SRC)/design.json'))['files'] \
                  if not f.endswith('/csu_pkg.sv')))")

.PHONY: bench-pipes bench-pipes-ci

bench-pipes: $(MEND)/sources.done
	@mkdir -p $(BENCH_PIPES)
	sed 's/^\( *parameter int PIPES *= *\)[0-9]*;/\1$(PIPES);/' $(MEND_SRC)/rtl/csu_pkg.sv > $(BENCH_PIPES)/csu_pkg.sv
	@grep -q '^ *parameter int PIPES = $(PIPES);' $(BENCH_PIPES)/csu_pkg.sv \
	  || { echo "bench-pipes: PIPES not found in csu_pkg.sv"; exit 1; }
	@echo "bench-pipes: build ($(BENCH_PIPES)/build.log)"
	@$(UNIT_SIM) --timescale 1ns/1ps --top-module csu_tb -Mdir $(BENCH_PIPES) -o bench \
	  $(BENCH_PIPES)/csu_pkg.sv $(BENCH_RTL) $(MEND_SRC)/tb/macros/*.v $(MEND_SRC)/tb/cells/*.v \
	  $(MEND_SRC)/tb/csu_tb_reset_model.sv $(MEND_SRC)/tb/csu_tb.sv > $(BENCH_PIPES)/build.log 2>&1 \
	  || (tail -20 $(BENCH_PIPES)/build.log; exit 1)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  timeout 3600 $(BENCH_PIPES)/bench +test=$$run > $(BENCH_PIPES)/$$run.log 2>&1; code=$$?; \
	  grep '^FIGURE' $(BENCH_PIPES)/$$run.log | sed "s/^/$$run: /"; \
	  if [ $$code -ne 0 ] || grep -q 'BENCH FAIL' $(BENCH_PIPES)/$$run.log \
	     || ! grep -q '^BENCH PASS' $(BENCH_PIPES)/$$run.log; then \
	    grep -m 5 'ERROR\|BENCH FAIL' $(BENCH_PIPES)/$$run.log; \
	    echo "bench-pipes: $$run failed or did not finish (exit $$code, $(BENCH_PIPES)/$$run.log)"; status=1; \
	  fi; \
	done; exit $$status

# The sign-off bench runs at the built pipe count, so CI also runs the
# timing runs at the planned three pipes and at four
bench-pipes-ci:
	@status=0; \
	$(MAKE) --no-print-directory bench-pipes PIPES=3 || status=1; \
	$(MAKE) --no-print-directory bench-pipes PIPES=4 || status=1; \
	exit $$status
