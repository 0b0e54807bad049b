# ============================================================================
# layout.mk : floorplan, power grid, placement and partition views
# ============================================================================

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

LAYOUT_SHARED := flow/layout_setup.tcl flow/floorplan_plan.tcl

floorplan_script_wpq_bank     := flow/floorplan_bank.tcl
floorplan_script_wpq_frontend := flow/floorplan_frontend.tcl
floorplan_script_wpq_top      := flow/floorplan_top.tcl flow/partition_band.tcl
pdn_script_wpq_bank           := flow/pdn_partition.tcl
pdn_script_wpq_frontend       := flow/pdn_partition.tcl
pdn_script_wpq_top            := flow/pdn_top.tcl

# global placement target density
PLACE_DENSITY_wpq_bank     ?= 0.62
PLACE_DENSITY_wpq_frontend ?= 0.60
PLACE_DENSITY_wpq_top      ?= 0.60

# timing-driven global placement, off at the top (place.tcl)
PLACE_TIMING_DRIVEN_wpq_bank     ?= 1
PLACE_TIMING_DRIVEN_wpq_frontend ?= 1
PLACE_TIMING_DRIVEN_wpq_top      ?= 0

# chains stitched after global placement: clock, scan input, scan output
SCAN_CHAINS_wpq_bank     ?= clk_core scan_in[0] scan_out[0] clk_core scan_in[1] scan_out[1]
SCAN_CHAINS_wpq_frontend ?= clk_core scan_in[0] scan_out[0] clk_core scan_in[1] scan_out[1]
SCAN_CHAINS_wpq_top      ?= clk_core scan_in[10] scan_out[10] clk_apb scan_in[11] scan_out[11]
SCAN_BAND_UM             ?= 6

# database the partition views are written from, one session a corner
VIEW_STAGE   ?= 5_place
VIEW_CORNERS := SS FF TT

layout_env = LEVEL=$(1) BLOCK_LIBS="$(call block_libs,$(1))" SDC_FUNC=constraints/$(1)_func.sdc

# ----------------------------------------------------------------------------
# Stages 3 to 5
# ----------------------------------------------------------------------------

define layout_stages
build/$(1)/3_floorplan.odb: build/$(1)/2_scan.odb $(floorplan_script_$(1)) $(LAYOUT_SHARED)
	$(call layout_env,$(1)) $(OPENROAD_RUN) -log build/$(1)/3_floorplan.log $(firstword $(floorplan_script_$(1)))

build/$(1)/4_pdn.odb: build/$(1)/3_floorplan.odb $(pdn_script_$(1)) $(LAYOUT_SHARED)
	$(call layout_env,$(1)) $(OPENROAD_RUN) -log build/$(1)/4_pdn.log $(pdn_script_$(1))

build/$(1)/5_1_gplace.odb: build/$(1)/4_pdn.odb flow/place.tcl $(LAYOUT_SHARED) constraints/$(1)_func.sdc $(WC_LIBS)
	$(call layout_env,$(1)) PLACE_STEP=global PLACE_IN=$$< PLACE_DENSITY=$(PLACE_DENSITY_$(1)) \
	  PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN_$(1)) \
	  $(OPENROAD_RUN) -log build/$(1)/5_1_gplace.log flow/place.tcl

build/$(1)/5_2_scan.odb: build/$(1)/5_1_gplace.odb flow/scan_stitch.tcl
	LEVEL=$(1) STITCH_IN=$$< STITCH_OUT=$$@ SCAN_CHAINS="$(SCAN_CHAINS_$(1))" SCAN_BAND_UM=$(SCAN_BAND_UM) \
	  $(OPENROAD_RUN) -log build/$(1)/5_2_scan.log flow/scan_stitch.tcl

# The stitch writes the level's chain list beside its database. Declared
# here, so that a make from an empty folder knows how the list is made.
build/$(1)/scan_chains.txt: build/$(1)/5_2_scan.odb ;

build/$(1)/5_place.odb: build/$(1)/5_2_scan.odb flow/place.tcl $(LAYOUT_SHARED) constraints/$(1)_func.sdc
	$(call layout_env,$(1)) PLACE_STEP=detail PLACE_IN=$$< \
	  $(OPENROAD_RUN) -log build/$(1)/5_place.log flow/place.tcl

build/$(1)/layout.png: build/$(1)/5_place.odb flow/layout_image.tcl
	LEVEL=$(1) IMAGE_IN=$$< IMAGE_OUT=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) -log build/$(1)/layout_image.log flow/layout_image.tcl

build/$(1)/layout_final.png: build/$(1)/8_final.odb flow/layout_image.tcl
	LEVEL=$(1) IMAGE_IN=$$< IMAGE_OUT=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) -log build/$(1)/layout_final_image.log flow/layout_image.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call layout_stages,$(level))))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

define partition_views
build/$(1)/$(1).lef: build/$(1)/$(VIEW_STAGE).odb flow/views.tcl flow/partition_band.tcl constraints/$(1)_func.sdc $(WC_LIBS) $(TC_LIBS) $(BC_LIBS)
	$(foreach corner,$(VIEW_CORNERS),\
	  $(call layout_env,$(1)) VIEW_IN=$$< VIEW_CORNER=$(corner) \
	    $(OPENROAD_RUN) -log build/$(1)/views_$(corner).log flow/views.tcl &&) true

$(foreach corner,$(VIEW_CORNERS),build/$(1)/$(1)_$(corner).lib): build/$(1)/$(1).lef ;
endef
$(foreach block,$(PARTITIONS),$(eval $(call partition_views,$(block))))

# Views of the partition after its tree (placement estimates) serve the
# top's tree and repair, so the top need not wait for the partition's
# routing. Sign-off at the top reads the final views, from the
# routed database and its extracted parasitics.
define partition_stage_views
build/$(1)/views_$(2)/$(1).lef: build/$(1)/$(3).odb $(4) flow/views.tcl flow/partition_band.tcl constraints/$(1)_func.sdc $(WC_LIBS) $(TC_LIBS) $(BC_LIBS)
	mkdir -p $$(@D)
	$(foreach corner,$(VIEW_CORNERS),\
	  $(call layout_env,$(1)) VIEW_IN=$$< VIEW_CORNER=$(corner) VIEW_DIR=$$(@D) VIEW_CLOCKED=1 $(if $(4),VIEW_SPEF=$(4)) \
	    $(OPENROAD_RUN) -log $$(@D)/views_$(corner).log flow/views.tcl &&) true

$(foreach corner,$(VIEW_CORNERS),build/$(1)/views_$(2)/$(1)_$(corner).lib): build/$(1)/views_$(2)/$(1).lef ;
endef
$(foreach block,$(PARTITIONS),$(eval $(call partition_stage_views,$(block),tree,6_cts,)))
$(foreach block,$(PARTITIONS),$(eval $(call partition_stage_views,$(block),final,8_final,build/$(block)/final.spef)))

stage_view_libs = $(foreach block,$(PARTITIONS),build/$(block)/views_$(2)/$(block)_$(1).lib)

# the top links its netlist against the partitions' views
build/wpq_top/2_scan.hash: $(call block_lefs,wpq_top) $(call block_libs,wpq_top)

# ----------------------------------------------------------------------------
# Shortcuts
# ----------------------------------------------------------------------------

.PHONY: floorplan pdn place views views-tree views-final pictures pictures-final $(addprefix place-,$(LEVELS))
floorplan: $(foreach level,$(LEVELS),build/$(level)/3_floorplan.odb)
pdn:       $(foreach level,$(LEVELS),build/$(level)/4_pdn.odb)
place:     $(foreach level,$(LEVELS),build/$(level)/5_place.odb)
views:     $(foreach block,$(PARTITIONS),build/$(block)/$(block).lef)
views-tree:  $(foreach block,$(PARTITIONS),build/$(block)/views_tree/$(block).lef)
views-final: $(foreach block,$(PARTITIONS),build/$(block)/views_final/$(block).lef)
pictures:  $(foreach level,$(LEVELS),build/$(level)/layout.png)
pictures-final: $(foreach level,$(LEVELS),build/$(level)/layout_final.png)
$(addprefix place-,$(LEVELS)): place-%: build/%/5_place.odb

# Floorplan and scan targets of every level placed at CHECK_STAGE. The bank
# must be there, the other levels are checked where they have been placed.
CHECK_STAGE ?= 5_2_scan
.PHONY: check-floorplan
check-floorplan: build/wpq_bank/$(CHECK_STAGE).odb
	@status=0; \
	for level in $(LEVELS); do \
	  odb=build/$$level/$(CHECK_STAGE).odb; \
	  if [ ! -f $$odb ]; then echo "NOTE $$level: not placed ($$odb), not checked"; continue; fi; \
	  CHECK_LEVEL=$$level CHECK_ODB=$$odb $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    | grep -E "^(PASS|FAIL|NOTE|CHECK)" || status=1; \
	done; \
	exit $$status
