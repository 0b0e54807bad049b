# ============================================================================
# Makefile : Interlaken-WPQ build, checks and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.DEFAULT_GOAL := help
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
NUM_CORES ?= 4
YOSYS     ?= yosys
OPENROAD  ?= openroad
STA       ?= sta
PYTHON    ?= python3
SIGNOFF   ?= signoff

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)
export NUM_CORES

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR         := $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS  := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_64x64.lib

# LVT gives the registers and clock cells, SLVT the fast logic.
VTS := LVT SLVT
corner_libs = $(foreach vt,$(VTS),\
  $(foreach group,AO OA SIMPLE,build/lib/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib) \
  build/lib/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  build/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export WC_LIBS := $(strip $(call corner_libs,SS))
export TC_LIBS := $(strip $(call corner_libs,TT))
export BC_LIBS := $(strip $(call corner_libs,FF))

build/lib/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

# A clock gate held open by SE passes no rising edge in OpenSTA, because the
# condition on its falling arc disables the default arc. The timer's copy of
# the register library drops that condition, so shift mode stays clocked.
build/lib/asap7sc7p5t_SEQ_%.lib: $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
PARTITIONS := wpq_bank wpq_frontend
LEVELS     := $(PARTITIONS) wpq_top

rtl_files       = $(shell $(PYTHON) flow/design_files.py $(1))
blackboxes      = $(if $(filter wpq_top,$(1)),$(PARTITIONS))
block_lefs      = $(if $(filter wpq_top,$(1)),$(foreach block,$(PARTITIONS),build/$(block)/$(block).lef))
block_libs      = $(if $(filter wpq_top,$(1)),$(foreach block,$(PARTITIONS),build/$(block)/$(block)_SS.lib))
sdc_files       = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

# folder that holds each level's build, for the checks that read them
LEVEL_BUILD ?= build

# Stage checkpoints, numbered in flow order. Stages 3 to 5 are in layout.mk,
# which stitches the scan chains right after global placement.
SYNTH_NETLIST = build/$(1)/1_synth.v
SCAN_ODB      = build/$(1)/2_scan.odb
GPLACED_ODB   = build/$(1)/5_2_scan.odb

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Layout stages and models
# ----------------------------------------------------------------------------
export FLOW_DIR := flow

-include flow/layout.mk
-include flow/route.mk
-include flow/checks.mk
-include flow/signoff_checks.mk
-include tests/proofs/proofs.mk
-include tests/tests.mk
-include model/model.mk

ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing, so no model can be run" >&2
	@exit 1
endif

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------
export CLOCK_PERIOD_PS      := 1176
export CLOCK_GATE_CELL      := ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS := 4
export ABC_DRIVER_CELL      := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF          := 3.898
export TIEHI_CELL           := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL           := TIELOx1_ASAP7_75t_L L
export BUFFER_CELL          := BUFx2_ASAP7_75t_L A Y
export DFF_LIB              := build/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Flops only on masters with an SDFH twin: DFFHQx4 and the negative-edge,
# latch and scan cells are kept out, as are the platform's crowded sizes.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

# ----------------------------------------------------------------------------
# Stage 1: synthesis
# ----------------------------------------------------------------------------
SYNTH_STAMPS := $(foreach level,$(LEVELS),build/$(level)/1_synth.hash)
$(SYNTH_STAMPS): build/%/1_synth.hash: FORCE | $(WC_LIBS)
	@$(PYTHON) flow/stamp.py $@ \
	  --files flow/synth.tcl flow/cell_report.py $(call rtl_files,$*) $(WC_LIBS) $(MACRO_LIBS) \
	  --settings "level=$*" "period=$(CLOCK_PERIOD_PS)" "gate=$(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_FLOPS)" \
	             "dont_use=$(DONT_USE_CELLS)" "blackboxes=$(call blackboxes,$*)"

$(foreach level,$(LEVELS),build/$(level)/1_synth.v): build/%/1_synth.v: build/%/1_synth.hash
	LEVEL=$* RTL_FILES="$(call rtl_files,$*)" BLACKBOXES="$(call blackboxes,$*)" SYNTH_LIBS="$(WC_LIBS)" \
	  $(YOSYS) -q -l build/$*/1_synth.log -c flow/synth.tcl
	$(PYTHON) flow/cell_report.py build/$*/1_synth.v | tee build/$*/1_synth_cells.txt

# ----------------------------------------------------------------------------
# Stage 2: scan flops
# ----------------------------------------------------------------------------
SCAN_STAMPS := $(foreach level,$(LEVELS),build/$(level)/2_scan.hash)
$(SCAN_STAMPS): build/%/2_scan.hash: build/%/1_synth.v FORCE
	@$(PYTHON) flow/stamp.py $@ \
	  --files flow/scan_swap.tcl build/$*/1_synth.v $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(WC_LIBS) $(MACRO_LIBS) \
	         $(call block_lefs,$*) $(call block_libs,$*) \
	  --settings "level=$*"

$(foreach level,$(LEVELS),build/$(level)/2_scan.odb): build/%/2_scan.odb: build/%/2_scan.hash
	LEVEL=$* BLOCK_LEFS="$(call block_lefs,$*)" BLOCK_LIBS="$(call block_libs,$*)" \
	  $(OPENROAD_RUN) -log build/$*/2_scan.log flow/scan_swap.tcl

build/%/2_scan.v: build/%/2_scan.odb
	@test -f $@

# ----------------------------------------------------------------------------
# Quick timing after synthesis
# ----------------------------------------------------------------------------
$(foreach level,$(LEVELS),build/$(level)/1_synth_timing.txt): build/%/1_synth_timing.txt: build/%/1_synth.v flow/synth_timing.tcl $(call sdc_files,%)
	LEVEL=$* BLOCK_LIBS="$(wildcard $(call block_libs,$*))" \
	  $(STA) -no_init -no_splash -exit flow/synth_timing.tcl > build/$*/1_synth_timing.log
	cp build/$*/1_synth_timing.log $@

# ----------------------------------------------------------------------------
# Per-level shortcuts
# ----------------------------------------------------------------------------
.PHONY: synth scan synth-timing $(addprefix synth-,$(LEVELS)) $(addprefix scan-,$(LEVELS))
synth: $(foreach level,$(LEVELS),build/$(level)/1_synth.v)
scan: $(foreach level,$(PARTITIONS),build/$(level)/2_scan.odb)
synth-timing: $(foreach level,$(LEVELS),build/$(level)/1_synth_timing.txt)
$(addprefix synth-,$(LEVELS)): synth-%: build/%/1_synth.v
$(addprefix scan-,$(LEVELS)): scan-%: build/%/2_scan.odb

# ----------------------------------------------------------------------------
# Check after placement
# ----------------------------------------------------------------------------
# Unmatched constraints, unconstrained endpoints, illegal macros and open
# supplies, in each mode, once the chains are stitched.
build/%/5_2_check_func.log build/%/5_2_check_shift.log: $(call GPLACED_ODB,%) flow/check_placed.tcl $(call sdc_files,%) $(WC_LIBS)
	@status=0; \
	for mode in func shift; do \
	  log=build/$*/5_2_check_$$mode; \
	  if LEVEL=$* MODE=$$mode ODB=$< BLOCK_LIBS="$(call block_libs,$*)" \
	       $(OPENROAD_RUN) -log $$log.part flow/check_placed.tcl > /dev/null; then \
	    mv $$log.part $$log.log; \
	  else \
	    grep "CHECK FAIL" $$log.part | head -20 >&2; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_OUT := build/ci

.PHONY: ci ci-steps ci-model-tests ci-bench ci-tests ci-eco ci-grade ci-place ci-floorplan $(addprefix ci-early-,$(LEVELS))
ci:
	$(MAKE) -k ci-steps

ci-steps: ci-model-tests ci-bench ci-tests ci-eco ci-grade ci-place $(addprefix ci-early-,$(LEVELS)) ci-floorplan

ci-model-tests:
	python3 -m pytest -q tests/test_model.py

ci-bench:
	$(SIGNOFF) run signoff/wpq_top.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench

# QUEUE_EMPTY in a stream and the macro clocks of an idle bank, each also
# run on the RTL with its fix reverted, where it must fail (tests/tests.mk)
ci-tests: status-stream status-stream-old regfile-clock regfile-clock-old

# the ECO's bench with its pick-cycle run, which must fail on the frozen RTL
ci-eco: eco-directed eco-directed-frozen
	$(SIGNOFF) run signoff/wpq_top_eco.toml -j $(NUM_CORES) --only design,bench --out $(CI_OUT)/eco_bench

# the 1.0 GHz grade's design and bench at its period (flow/grade.mk)
ci-grade: grade-setup $$(ECO_SOURCES)
	$(SIGNOFF) run signoff/wpq_top_1ghz.toml -j $(NUM_CORES) --only lock,design,bench --out $(CI_OUT)/grade_bench

ci-place: build/wpq_bank/5_2_check_func.log

# The bank is placed in CI, the front end and the top are judged on their netlists.
early_input = $(if $(filter wpq_bank,$(1)),$(call GPLACED_ODB,$(1)),$(call SYNTH_NETLIST,$(1)))
$(addprefix ci-early-,$(LEVELS)): ci-early-%: $$(call early_input,$$*)
	$(SIGNOFF) run signoff/$*.toml -j $(NUM_CORES) --early $(call early_input,$*) --out $(CI_OUT)/early_$*

ci-floorplan: $(call GPLACED_ODB,wpq_bank)
	@test -f scripts/check_floorplan.tcl || { echo "scripts/check_floorplan.tcl is missing, so the floorplan was not checked" >&2; exit 1; }
	$(MAKE) check-floorplan

# ----------------------------------------------------------------------------
# ECO of the bank
# ----------------------------------------------------------------------------
-include eco/eco.mk
-include eco/layout.mk
-include eco/top.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level is built to GDS and run through the sign-off command, then the
# project's own checks run on the final layouts. Each step records its exit
# status under build/signoff_status, so a failing partition still lets the
# top and the other checks run, and the summary fails if any step failed.
# The recipes' shell stops at the first failing command, so each step keeps
# its exit status by hand.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which
# later runs are held to.
SIGNOFF_STATUS := build/signoff_status
SIGNOFF_FLAGS  ?=

# Configurations of the frozen levels, then of the ECO: the bank after its
# ECO, and the top with that bank and the frozen front end and top layouts.
ECO_CONFIGS     := wpq_bank_eco wpq_top_eco
SIGNOFF_CONFIGS := $(LEVELS) $(ECO_CONFIGS)

config_level  = $(patsubst %_eco,%,$(1))
design_config = $(if $(filter wpq_top,$(1)),design.json,$(if $(filter wpq_top_eco,$(1)),design_eco.json,designs/$(1).json))
final_view_libs = $(foreach corner,SS FF TT,$(foreach dir,$(1),$(dir)/views_final/$(notdir $(dir))_$(corner).lib))

signoff_extra_wpq_bank     := build/wpq_bank/1_synth.v
signoff_extra_wpq_frontend := build/wpq_frontend/1_synth.v
signoff_extra_wpq_top      := build/wpq_top/1_synth.v $(call final_view_libs,build/wpq_bank build/wpq_frontend)
signoff_extra_wpq_bank_eco := build/wpq_bank_eco/1_synth.v $(ECO_SOURCES)
signoff_extra_wpq_top_eco  := build/wpq_top/1_synth.v build/wpq_top/final.def $(ECO_SOURCES) \
                              $(foreach corner,SS FF TT,$(ECO_BUILD)/views_final/wpq_bank_$(corner).lib) \
                              $(call final_view_libs,build/wpq_frontend)

signoff_inputs = build/$(1)/final.gds build/$(1)/final.odb signoff/$(1).toml signoff/$(call config_level,$(1)).limits.toml \
                 $(call design_config,$(1)) $(call sdc_files,$(call config_level,$(1))) \
                 $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(signoff_extra_$(1))

# A configuration's run is repeated only when one of its inputs changed, and
# its exit status is kept beside the report. A top's levels check reads its
# partitions' sign-off reports, so its run depends on their finished runs
# (their status files, written whether they pass or fail).
signoff_after_wpq_top     := $(addprefix $(SIGNOFF_STATUS)/,$(PARTITIONS))
signoff_after_wpq_top_eco := $(addprefix $(SIGNOFF_STATUS)/,wpq_bank_eco wpq_frontend)

# A top's run holds 11 to 20 GB in the command's own process and a DRC draw
# of the top about 7.5 GB, besides their tools (0.5 GB a DRC window); two
# tops beside the top's two draws exceeded the machine's 48 GB. So at most one
# top run and one draw of the top go side by side (order-only prerequisites:
# a finished run does not make the next one stale): the top with the ECO bank
# after the frozen top, and the second draw after the first. Sign-off's
# results do not depend on its job count; the layout stages keep NUM_CORES.
TOP_SIGNOFF_CORES ?= 10
TOP_DRAW_CORES    ?= 5
signoff_order_wpq_top_eco := $(SIGNOFF_STATUS)/wpq_top
signoff_order_drc_seed3_wpq_top := $(SIGNOFF_STATUS)/drc_seed2_wpq_top
signoff_cores = $(if $(filter wpq_top%,$(1)),$(TOP_SIGNOFF_CORES),$(NUM_CORES))
draw_cores    = $(if $(filter wpq_top%,$(1)),$(TOP_DRAW_CORES),$(NUM_CORES))

define signoff_config
$(SIGNOFF_STATUS)/$(1): $(call signoff_inputs,$(1)) $(signoff_after_$(1)) | $(signoff_order_$(1))
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; $(SIGNOFF) run signoff/$(1).toml -j $(call signoff_cores,$(1)) $(SIGNOFF_FLAGS) > build/signoff_$(1).log 2>&1 || status=$$$$?; \
	  echo $$$$status > $$@; tail -1 build/signoff_$(1).log

.PHONY: signoff-$(1)
signoff-$(1): $(SIGNOFF_STATUS)/$(1)
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_config,$(config))))

# Two more draws of the DRC deck's windows on each level's final GDS and the
# ECO bank's, each run in a folder of its own. The top with the ECO bank
# differs from the frozen top only inside the bank's cell, so its own run's
# draw suffices there.
DRC_SEEDS   := 2 3
DRC_CONFIGS := $(LEVELS) wpq_bank_eco
define signoff_drc_draw
$(SIGNOFF_STATUS)/drc_seed$(2)_$(1): build/$(1)/final.gds build/$(1)/final.odb signoff/$(1).toml signoff/$(call config_level,$(1)).limits.toml \
                                     | $(signoff_order_drc_seed$(2)_$(1))
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; $(SIGNOFF) run signoff/$(1).toml -j $(call draw_cores,$(1)) --only drc --seed $(2) --out build/signoff_drc_seed$(2)/$(1) \
	  > build/signoff_drc_seed$(2)_$(1).log 2>&1 || status=$$$$?; \
	  echo $$$$status > $$@; tail -1 build/signoff_drc_seed$(2)_$(1).log
endef
$(foreach config,$(DRC_CONFIGS),$(foreach seed,$(DRC_SEEDS),$(eval $(call signoff_drc_draw,$(config),$(seed)))))
DRC_DRAWS := $(foreach config,$(DRC_CONFIGS),$(foreach seed,$(DRC_SEEDS),drc_seed$(seed)_$(config)))

.PHONY: signoff-drc-draws
signoff-drc-draws: $(addprefix $(SIGNOFF_STATUS)/,$(DRC_DRAWS))

# A release run of one configuration, in a folder of its own, so that the
# level's sign-off folder, which the project's checks read, stays as it is.
# It is not part of make signoff: a release admits no pending row.
.PHONY: $(addprefix signoff-release-,$(SIGNOFF_CONFIGS))
$(addprefix signoff-release-,$(SIGNOFF_CONFIGS)): signoff-release-%:
	$(SIGNOFF) run signoff/$*.toml -j $(call signoff_cores,$*) --release --out build/signoff_release/$* \
	  > build/signoff_release_$*.log 2>&1; status=$$?; tail -1 build/signoff_release_$*.log; exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Each step runs one make target and keeps its exit status. The ECO's steps
# run the same targets on the ECO's levels and sign-off outputs, which
# build/eco_levels links in the layout of the frozen ones.
OWN_CHECKS     := power-sources scan-shift reset-xsim flat-timing layout-figures top-ir router-markers mutant-proofs macro-lead
ECO_OWN_CHECKS := scan-shift reset-xsim flat-timing layout-figures top-ir mutant-proofs
ECO_ONLY_CHECKS := eco-router-markers eco-directed eco-directed-frozen eco-frozen-except eco-merge-timing eco-macro-lead

ECO_LEVELS      := build/eco_levels
ECO_CHECK_VARS  := LEVEL_BUILD=$(ECO_LEVELS) CHECKS_OUT=build/checks_eco OWN_CHECKS_OUT=build/checks_eco \
                   FLAT_INPUTS=$(ECO_LEVELS)/signoff TOP_IR_SETUP=build/signoff/wpq_top_eco/ir RESET_XSIM_DESIGN=design_eco.json \
                   PROOF_RTL=build/eco/rtl PROOF_OUT=build/proofs_eco

SIGNOFF_STEPS := $(addprefix signoff-,$(SIGNOFF_CONFIGS) $(OWN_CHECKS) $(addprefix eco-,$(ECO_OWN_CHECKS)) $(ECO_ONLY_CHECKS))

$(ECO_LEVELS)/links.done:
	mkdir -p $(ECO_LEVELS)/signoff
	ln -sfn ../wpq_bank_eco $(ECO_LEVELS)/wpq_bank
	ln -sfn ../wpq_frontend $(ECO_LEVELS)/wpq_frontend
	ln -sfn ../wpq_top_eco $(ECO_LEVELS)/wpq_top
	ln -sfn ../../signoff/wpq_bank_eco $(ECO_LEVELS)/signoff/wpq_bank
	ln -sfn ../../signoff/wpq_frontend $(ECO_LEVELS)/signoff/wpq_frontend
	ln -sfn ../../signoff/wpq_top_eco $(ECO_LEVELS)/signoff/wpq_top
	touch $@

signoff-power-sources: build/wpq_top/4_pdn.odb
signoff-scan-shift signoff-flat-timing signoff-layout-figures: $(addprefix signoff-,$(LEVELS))
signoff-top-ir: signoff-wpq_top
signoff-macro-lead: signoff-wpq_bank
signoff-eco-macro-lead: signoff-wpq_bank_eco
signoff-router-markers: $(foreach level,$(LEVELS),build/$(level)/7_2_eco.odb)
signoff-eco-scan-shift signoff-eco-flat-timing signoff-eco-layout-figures: $(addprefix signoff-,$(ECO_CONFIGS) wpq_frontend)
signoff-eco-top-ir: signoff-wpq_top_eco
signoff-eco-router-markers signoff-eco-frozen-except signoff-eco-merge-timing: $(ECO_BUILD)/final.odb
signoff-eco-mutant-proofs: $(ECO_SOURCES)
$(addprefix signoff-eco-,$(ECO_OWN_CHECKS)): $(ECO_LEVELS)/links.done $(ECO_BUILD)/scan_chains.txt $(TOP_ECO_BUILD)/scan_chains.txt \
                                              $(TOP_ECO_BUILD)/8_final.odb

own_check_step = $(patsubst signoff-%,%,$(1))
own_check_target = $(patsubst eco-%,%,$(1))
own_check_vars = $(if $(filter eco-%,$(1)),$(ECO_CHECK_VARS))

.PHONY: $(addprefix signoff-,$(OWN_CHECKS) $(addprefix eco-,$(ECO_OWN_CHECKS)) $(ECO_ONLY_CHECKS))
$(addprefix signoff-,$(OWN_CHECKS) $(addprefix eco-,$(ECO_OWN_CHECKS))):
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$(call own_check_step,$@)
	status=0; $(MAKE) --no-print-directory $(call own_check_target,$(call own_check_step,$@)) SCAN_STAGE=8_final \
	  $(call own_check_vars,$(call own_check_step,$@)) > build/$@.log 2>&1 || status=$$?; \
	  echo $$status > $(SIGNOFF_STATUS)/$(call own_check_step,$@); tail -3 build/$@.log

$(addprefix signoff-,$(ECO_ONLY_CHECKS)):
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$(call own_check_step,$@)
	status=0; $(MAKE) --no-print-directory $(call own_check_step,$@) > build/$@.log 2>&1 || status=$$?; \
	  echo $$status > $(SIGNOFF_STATUS)/$(call own_check_step,$@); tail -3 build/$@.log

.PHONY: power-sources power-sources-update
power-sources: build/wpq_top/4_pdn.odb
	$(foreach config,wpq_top wpq_top_eco,$(PYTHON) flow/power_sources.py build/wpq_top/power_sources.txt signoff/$(config).toml --check &&) true
power-sources-update: build/wpq_top/4_pdn.odb
	$(foreach config,wpq_top wpq_top_eco,$(PYTHON) flow/power_sources.py build/wpq_top/power_sources.txt signoff/$(config).toml &&) true

.PHONY: signoff signoff-steps
signoff:
	-$(MAKE) -k signoff-steps
	@status=0; \
	for step in $(patsubst signoff-%,%,$(SIGNOFF_STEPS)) $(DRC_DRAWS); do \
	  if [ ! -f $(SIGNOFF_STATUS)/$$step ]; then echo "signoff: $$step did not run"; status=1; \
	  elif [ "$$(cat $(SIGNOFF_STATUS)/$$step)" != 0 ]; then echo "signoff: $$step failed"; status=1; \
	  else echo "signoff: $$step passed"; fi; \
	done; \
	exit $$status

signoff-steps: $(SIGNOFF_STEPS) signoff-drc-draws

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
-include flow/handoff.mk

# ----------------------------------------------------------------------------
# Speed grade 1.0 GHz
# ----------------------------------------------------------------------------
# The grade's own make, in its folder, runs with GRADE_RUN set.
ifndef GRADE_RUN
-include flow/grade.mk
endif

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
.PHONY: help clean
help:
	@echo "make synth | scan | synth-timing | ci | model | signoff"
	@echo "make synth-LEVEL | scan-LEVEL   with LEVEL one of $(LEVELS)"

clean:
	rm -rf $(addprefix build/,$(LEVELS) lib ci)
