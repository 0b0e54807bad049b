# ============================================================================
# top.mk : the top with the ECO bank
# ============================================================================

TOP_ECO_BUILD ?= build/wpq_top_eco
TOP_FROZEN    ?= build/wpq_top
FE_FROZEN     ?= build/wpq_frontend

# ----------------------------------------------------------------------------
# Database and scan chains
# ----------------------------------------------------------------------------
# The top's routed database is taken as it stands. Its bank master is the
# frozen abstract, which the ECO bank's views rule has found identical.
$(TOP_ECO_BUILD)/8_final.odb: $(TOP_FROZEN)/8_final.odb $(ECO_BUILD)/views_final/wpq_bank.lef
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

$(TOP_ECO_BUILD)/final.odb: $(TOP_ECO_BUILD)/8_final.odb
	ln -sfn 8_final.odb $@

$(TOP_ECO_BUILD)/scan_chains.txt: $(TOP_FROZEN)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# GDS with the ECO bank
# ----------------------------------------------------------------------------
top_eco_lefs := $(ECO_BUILD)/views_final/wpq_bank.lef $(FE_FROZEN)/wpq_frontend.lef
top_eco_gds  := $(ECO_BUILD)/final.gds $(FE_FROZEN)/final.gds

$(TOP_ECO_BUILD)/final.gds: $(TOP_FROZEN)/final.def flow/gds.py $(top_eco_lefs) $(top_eco_gds)
	mkdir -p $(@D)
	MACRO_LEFS="$(MACRO_LEFS) $(top_eco_lefs)" CELL_GDS="$(CELL_GDS) $(top_eco_gds)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  $(KLAYOUT) -zz -r flow/gds.py -rd level=wpq_top -rd def_file=$< -rd out_file=$@ \
	  -rd work_dir=$(TOP_ECO_BUILD)/gds > $(TOP_ECO_BUILD)/final_gds.log 2>&1 || { tail -20 $(TOP_ECO_BUILD)/final_gds.log >&2; exit 1; }
	@tail -3 $(TOP_ECO_BUILD)/final_gds.log

.PHONY: eco-top
eco-top: $(TOP_ECO_BUILD)/final.odb $(TOP_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/scan_chains.txt
