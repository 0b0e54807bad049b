# ============================================================================
# signoff_checks.mk : flat timing and layout figures after sign-off
# ============================================================================

OWN_CHECKS_OUT ?= build/checks

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The sign-off run of each level leaves its final netlist and parasitics in
# its output folder, build/signoff/LEVEL by default.
FLAT_INPUTS  ?= build/signoff
FLAT_SDC     ?= constraints/wpq_top_func.sdc
FLAT_CORNERS := SS FF
FLAT_OUT      = $(OWN_CHECKS_OUT)/flat_timing

flat_libs_SS := $(WC_LIBS) $(MACRO_LIBS)
flat_libs_FF := $(BC_LIBS) $(MACRO_LIBS)

flat_netlists = $(foreach level,$(LEVELS),$(1)/$(level)/layout/final.v)
flat_spefs    = $(foreach level,$(LEVELS),$(foreach corner,$(FLAT_CORNERS),$(1)/$(level)/parasitics/$(corner).spef))

# one sta session a corner: FLAT_CORNER, inputs folder, report folder, SDC
flat_run = FLAT_CORNER=$(1) FLAT_INPUTS=$(2) FLAT_OUT=$(3) FLAT_SDC=$(4) FLAT_LIBS="$(flat_libs_$(1))" \
  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(3)/flat_timing_$(1).log 2>&1

$(call flat_netlists,$(FLAT_INPUTS)) $(call flat_spefs,$(FLAT_INPUTS)):
	@echo "$@ is missing: the sign-off run of its level writes it" >&2
	@exit 1

# Setup and hold at both corners, insertion at SS, in parallel sessions, for
# each mode's constraints of the top.
FLAT_MODES := func shift

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_MODES))
flat-timing: $(addprefix flat-timing-,$(FLAT_MODES))

$(addprefix flat-timing-,$(FLAT_MODES)): flat-timing-%: $(call flat_netlists,$(FLAT_INPUTS)) $(call flat_spefs,$(FLAT_INPUTS)) \
             scripts/flat_timing.tcl constraints/wpq_top_%.sdc $(WC_LIBS) $(BC_LIBS)
	@mkdir -p $(FLAT_OUT)/$*
	@status=0; \
	$(call flat_run,SS,$(FLAT_INPUTS),$(FLAT_OUT)/$*,constraints/wpq_top_$*.sdc) & slow=$$!; \
	$(call flat_run,FF,$(FLAT_INPUTS),$(FLAT_OUT)/$*,constraints/wpq_top_$*.sdc) & fast=$$!; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_OUT)/$*/flat_timing_$$corner.log; \
	  sed "s/^FLAT /FLAT $* /" $$log | grep "^FLAT" || tail -5 $$log; \
	  grep -q "^FLAT PASS $$corner: every check passed" $$log || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------
# Lead of every register-file clock pin over the bank's flop mean at FF, on
# the routed bank's sign-off netlist and extraction (FLAT_INPUTS/wpq_bank,
# or the ECO bank's for eco-macro-lead).
LEAD_OUT    = $(OWN_CHECKS_OUT)/macro_lead
LEAD_NAME  ?= wpq_bank
LEAD_INPUTS ?= $(FLAT_INPUTS)/wpq_bank
lead_run = LEAD_INPUTS=$(1) LEAD_SDC=constraints/wpq_bank_func.sdc LEAD_LIBS="$(BC_LIBS) $(MACRO_LIBS)" \
  LEAD_OUT=$(2) LEAD_NAME=$(3) $(STA) -no_init -no_splash -exit scripts/macro_lead.tcl > $(2)/macro_lead_$(3).log 2>&1

.PHONY: macro-lead
macro-lead: scripts/macro_lead.tcl constraints/wpq_bank_func.sdc $(BC_LIBS)
	@mkdir -p $(LEAD_OUT)
	@status=0; \
	$(call lead_run,$(LEAD_INPUTS),$(LEAD_OUT),$(LEAD_NAME)) || status=$$?; \
	grep -A 20 "^LEAD" $(LEAD_OUT)/macro_lead_$(LEAD_NAME).log || tail -5 $(LEAD_OUT)/macro_lead_$(LEAD_NAME).log; \
	grep -q "^LEAD PASS $(LEAD_NAME): every check passed" $(LEAD_OUT)/macro_lead_$(LEAD_NAME).log || status=1; \
	exit $$status

.PHONY: eco-macro-lead
eco-macro-lead:
	@$(MAKE) --no-print-directory macro-lead LEAD_INPUTS=build/signoff/wpq_bank_eco LEAD_NAME=wpq_bank_eco OWN_CHECKS_OUT=build/checks_eco

# ----------------------------------------------------------------------------
# Flat timing inputs from the placed levels
# ----------------------------------------------------------------------------
# Netlists and estimated parasitics of the placed databases, in the folder
# layout of a sign-off run, for work before routing and for the bad-input
# cases. The databases are read as they stand and never rebuilt from here.
FLAT_PLACED = $(OWN_CHECKS_OUT)/flat_placed

$(FLAT_PLACED)/%/layout/final.v: FORCE
	@test -f build/$*/5_place.odb || { echo "build/$*/5_place.odb is missing, so no placed inputs" >&2; exit 1; }
	@if [ ! -f $@ ] || [ build/$*/5_place.odb -nt $@ ] || [ tests/cases/flat_timing_placed_inputs.tcl -nt $@ ]; then \
	  echo "write $(FLAT_PLACED)/$* from build/$*/5_place.odb"; \
	  rm -rf $(FLAT_PLACED)/$*.part && mkdir -p $(FLAT_PLACED)/$*.part; \
	  LEVEL=$* PLACED_ODB=build/$*/5_place.odb PLACED_OUT=$(FLAT_PLACED)/$*.part BLOCK_LIBS="$(call block_libs,$*)" \
	    $(OPENROAD_RUN) -log $(FLAT_PLACED)/$*.part/placed.log tests/cases/flat_timing_placed_inputs.tcl > /dev/null; \
	  rm -rf $(FLAT_PLACED)/$* && mv $(FLAT_PLACED)/$*.part $(FLAT_PLACED)/$*; \
	fi

.PHONY: flat-placed-inputs
flat-placed-inputs: $(call flat_netlists,$(FLAT_PLACED))

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------
# SLVT share, partition utilization and the top's channels, read from each
# level's database at LAYOUT_STAGE.
LAYOUT_STAGE ?= 8_final
LAYOUT_OUT    = $(OWN_CHECKS_OUT)/layout_figures

layout_odbs = $(foreach level,$(LEVELS),$(level) $(LEVEL_BUILD)/$(level)/$(1).odb)

.PHONY: layout-figures
layout-figures: $(foreach level,$(LEVELS),$(LEVEL_BUILD)/$(level)/$(LAYOUT_STAGE).odb) build/wpq_top/3_floorplan.odb scripts/layout_figures.tcl
	@mkdir -p $(LAYOUT_OUT)
	@status=0; \
	LAYOUT_OUT=$(LAYOUT_OUT) LAYOUT_ODBS="$(call layout_odbs,$(LAYOUT_STAGE))" LAYOUT_REGIONS_ODB=build/wpq_top/3_floorplan.odb \
	  $(OPENROAD_RUN) -log $(LAYOUT_OUT)/layout_figures.log scripts/layout_figures.tcl > /dev/null || status=$$?; \
	grep "^LAYOUT" $(LAYOUT_OUT)/layout_figures.log || tail -5 $(LAYOUT_OUT)/layout_figures.log; \
	grep -q "^LAYOUT PASS: every check passed" $(LAYOUT_OUT)/layout_figures.log || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------
# Markers that each level's detailed route and ECO route left, read from the
# router's own reports.
route_reports = $(foreach level,$(LEVELS),$(level)_route=build/$(level)/7_route_drc.rpt \
                  $(level)_eco=build/$(level)/7_2_eco_drc.rpt)

.PHONY: router-markers
router-markers: $(foreach level,$(LEVELS),build/$(level)/7_2_eco.odb) scripts/router_markers.py
	$(PYTHON) scripts/router_markers.py $(route_reports)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case runs one script on a broken copy of good inputs, and passes only
# when the script fails on the items expected. The flat cases copy
# OWN_BAD_FLAT_BASE and time the slow corner. On the placed inputs the slack
# and insertion items fail without the break too, so those cases prove their
# point only on the routed inputs (OWN_BAD_FLAT_BASE=build/signoff).
OWN_BAD_OUT        = $(OWN_CHECKS_OUT)/own_bad
OWN_BAD_FLAT_BASE ?= $(FLAT_PLACED)
OWN_BAD_STAGE     ?= 5_place

OWN_BAD_FLAT   := flat_timing_unlinked flat_timing_unannotated flat_timing_resistive_top flat_timing_uncertainty \
                  flat_timing_missing_spef
OWN_BAD_LAYOUT := layout_figures_bad_top layout_figures_missing_odb
OWN_BAD_IR     := top_ir_lumped top_ir_missing_setup top_ir_no_power top_ir_unknown_macro
OWN_BAD_ROUTE  := router_markers_one router_markers_unparsed
OWN_BAD_LEAD   := macro_lead_missing_spef

# file of the copy that tests/cases/CASE.sed edits, or that is left out
# where the case has no script, and the items that must fail
bad_file_flat_timing_unlinked       := wpq_top/layout/final.v
bad_file_flat_timing_unannotated    := wpq_frontend/parasitics/SS.spef
bad_file_flat_timing_resistive_top  := wpq_top/parasitics/SS.spef
bad_file_flat_timing_uncertainty    := wpq_top_func.sdc
bad_file_flat_timing_missing_spef   := wpq_bank/parasitics/SS.spef

bad_items_flat_timing_unlinked       := link
bad_items_flat_timing_unannotated    := parasitics
bad_items_flat_timing_resistive_top  := insertion
bad_items_flat_timing_uncertainty    := setup hold
bad_items_flat_timing_missing_spef   := parasitics
bad_items_layout_figures_bad_top     := slvt placed channels
bad_items_layout_figures_missing_odb := inputs
bad_items_top_ir_lumped              := VDD
bad_items_top_ir_missing_setup       := no
bad_items_top_ir_no_power            := partition
bad_items_top_ir_unknown_macro       := IR_MACRO_MW
bad_items_router_markers_one         := wpq_top_eco
bad_items_router_markers_unparsed    := wpq_top_eco
bad_items_macro_lead_missing_spef    := inputs

# case, prefix of the script's lines, its log; needs status in the shell
define expect_failure
if [ $$status -eq 0 ]; then echo "BAD CASE $(1): the script passed" >&2; exit 1; fi; \
for item in $(bad_items_$(1)); do \
  grep -q "^$(2) FAIL $$item" $(3) || { echo "BAD CASE $(1): no $(2) FAIL $$item in $(3)" >&2; exit 1; }; \
done; \
grep "^$(2) FAIL" $(3); \
echo "BAD CASE $(1): failed as expected on $(bad_items_$(1))"
endef

.PHONY: check-own-bad $(addprefix own-bad-,$(OWN_BAD_FLAT) $(OWN_BAD_LAYOUT) $(OWN_BAD_IR) $(OWN_BAD_ROUTE) $(OWN_BAD_LEAD))
check-own-bad: $(addprefix own-bad-,$(OWN_BAD_FLAT) $(OWN_BAD_LAYOUT) $(OWN_BAD_IR) $(OWN_BAD_ROUTE) $(OWN_BAD_LEAD))

# One marker in a report, and a report line that is not the router's.
$(addprefix own-bad-,$(OWN_BAD_ROUTE)): own-bad-%: scripts/router_markers.py tests/cases/%.rpt
	@rm -rf $(OWN_BAD_OUT)/$* && mkdir -p $(OWN_BAD_OUT)/$*
	@status=0; \
	$(PYTHON) scripts/router_markers.py wpq_bank_eco=tests/cases/router_markers_none.rpt \
	  wpq_top_eco=tests/cases/$*.rpt > $(OWN_BAD_OUT)/$*/markers.log || status=$$?; \
	$(call expect_failure,$*,MARKERS,$(OWN_BAD_OUT)/$*/markers.log)

# The top's drop with each partition's power at one point per strap, as the
# sign-off analysis puts it, with no sign-off input to read, and with a
# bank whose own run gave no instance power (a table with its header only),
# and with macro power for a macro that no partition holds.
own_bad_ir_setup_top_ir_missing_setup := none.tcl
own_bad_ir_macro_top_ir_unknown_macro := fakeregfile_32x32 1.5
own_bad_ir_step_top_ir_lumped         := 0
own_bad_ir_draws_top_ir_no_power       = wpq_bank build/wpq_bank/final.def $(OWN_BAD_OUT)/top_ir_no_power/instances.tsv \
                                         wpq_frontend build/wpq_frontend/final.def build/signoff/wpq_frontend/power/instances.tsv

$(addprefix own-bad-,$(OWN_BAD_IR)): own-bad-%: scripts/top_ir.tcl
	@rm -rf $(OWN_BAD_OUT)/$* && mkdir -p $(OWN_BAD_OUT)/$*
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > $(OWN_BAD_OUT)/$*/instances.tsv
	@status=0; \
	IR_NET=VDD IR_ODB=build/wpq_top/final.odb IR_OUT=$(OWN_BAD_OUT)/$* \
	IR_SETUP=$(if $(own_bad_ir_setup_$*),$(OWN_BAD_OUT)/$*/$(own_bad_ir_setup_$*),$(TOP_IR_SETUP)/VDD.tcl) \
	IR_STEP=$(or $(own_bad_ir_step_$*),5.184) \
	IR_DRAWS="$(or $(own_bad_ir_draws_$*),$(TOP_IR_DRAWS))" IR_MACRO_MW="$(or $(own_bad_ir_macro_$*),$(TOP_IR_MACRO_MW))" \
	  $(OPENROAD_RUN) -log $(OWN_BAD_OUT)/$*/top_ir.log scripts/top_ir.tcl > /dev/null || status=$$?; \
	$(call expect_failure,$*,top_ir:,$(OWN_BAD_OUT)/$*/top_ir.log)

$(addprefix own-bad-,$(OWN_BAD_FLAT)): own-bad-%: $(call flat_netlists,$(OWN_BAD_FLAT_BASE)) scripts/flat_timing.tcl
	@rm -rf $(OWN_BAD_OUT)/$* && mkdir -p $(OWN_BAD_OUT)/$*
	@cp -rs $(abspath $(OWN_BAD_FLAT_BASE)) $(OWN_BAD_OUT)/$*/inputs
	@cp $(FLAT_SDC) $(OWN_BAD_OUT)/$*/inputs/wpq_top_func.sdc
	@edited=$(OWN_BAD_OUT)/$*/inputs/$(bad_file_$*); \
	if [ -f tests/cases/$*.sed ]; then \
	  sed -f tests/cases/$*.sed $$edited > $$edited.part; \
	  ! cmp -s $$edited $$edited.part || { echo "tests/cases/$*.sed changes nothing in $$edited" >&2; exit 1; }; \
	  mv $$edited.part $$edited; \
	else \
	  rm $$edited; \
	fi
	@status=0; \
	$(call flat_run,SS,$(OWN_BAD_OUT)/$*/inputs,$(OWN_BAD_OUT)/$*,$(OWN_BAD_OUT)/$*/inputs/wpq_top_func.sdc) || status=$$?; \
	$(call expect_failure,$*,FLAT,$(OWN_BAD_OUT)/$*/flat_timing_SS.log)

own-bad-layout_figures_bad_top: own-bad-%: scripts/layout_figures.tcl tests/cases/layout_figures_bad_top.tcl
	@rm -rf $(OWN_BAD_OUT)/$* && mkdir -p $(OWN_BAD_OUT)/$*
	@for level in $(LEVELS); do \
	  test -f build/$$level/$(OWN_BAD_STAGE).odb || { echo "build/$$level/$(OWN_BAD_STAGE).odb is missing" >&2; exit 1; }; \
	done
	@BAD_IN=build/wpq_top/$(OWN_BAD_STAGE).odb BAD_OUT=$(OWN_BAD_OUT)/$*/wpq_top.odb \
	  $(OPENROAD_RUN) -log $(OWN_BAD_OUT)/$*/break.log tests/cases/layout_figures_bad_top.tcl > /dev/null
	@status=0; \
	LAYOUT_OUT=$(OWN_BAD_OUT)/$* \
	LAYOUT_ODBS="$(filter-out wpq_top build/wpq_top/%,$(call layout_odbs,$(OWN_BAD_STAGE))) wpq_top $(OWN_BAD_OUT)/$*/wpq_top.odb" \
	  $(OPENROAD_RUN) -log $(OWN_BAD_OUT)/$*/layout_figures.log scripts/layout_figures.tcl > /dev/null || status=$$?; \
	$(call expect_failure,$*,LAYOUT,$(OWN_BAD_OUT)/$*/layout_figures.log)

own-bad-layout_figures_missing_odb: own-bad-%: scripts/layout_figures.tcl
	@rm -rf $(OWN_BAD_OUT)/$* && mkdir -p $(OWN_BAD_OUT)/$*
	@status=0; \
	LAYOUT_OUT=$(OWN_BAD_OUT)/$* \
	LAYOUT_ODBS="$(filter-out wpq_bank build/wpq_bank/%,$(call layout_odbs,$(OWN_BAD_STAGE))) wpq_bank $(OWN_BAD_OUT)/$*/none.odb" \
	  $(OPENROAD_RUN) -log $(OWN_BAD_OUT)/$*/layout_figures.log scripts/layout_figures.tcl > /dev/null || status=$$?; \
	$(call expect_failure,$*,LAYOUT,$(OWN_BAD_OUT)/$*/layout_figures.log)

# The bank's sign-off folder without its FF extraction.
own-bad-macro_lead_missing_spef: own-bad-%: scripts/macro_lead.tcl
	@test -f $(FLAT_INPUTS)/wpq_bank/layout/final.v || { echo "$(FLAT_INPUTS)/wpq_bank/layout/final.v is missing" >&2; exit 1; }
	@rm -rf $(OWN_BAD_OUT)/$* && mkdir -p $(OWN_BAD_OUT)/$*/inputs/layout $(OWN_BAD_OUT)/$*/inputs/parasitics
	@ln -s $(abspath $(FLAT_INPUTS)/wpq_bank/layout/final.v) $(OWN_BAD_OUT)/$*/inputs/layout/final.v
	@status=0; \
	$(call lead_run,$(OWN_BAD_OUT)/$*/inputs,$(OWN_BAD_OUT)/$*,wpq_bank) || status=$$?; \
	$(call expect_failure,$*,LEAD,$(OWN_BAD_OUT)/$*/macro_lead_wpq_bank.log)
