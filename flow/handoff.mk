# ============================================================================
# handoff.mk : views handed to chip integration
# ============================================================================

HANDOFF_OUT     ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# copy of one built file: target, source
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------
# The top's GDS already holds the partitions' layouts as its cells. SPEF of
# each corner is the one that each level's sign-off run extracted, so it
# waits for that run.
handoff_frozen := $(HANDOFF_OUT)/frozen
handoff_frozen_files :=

$(eval $(call handoff_copy,$(handoff_frozen)/gds/wpq_top.gds,build/wpq_top/final.gds))
handoff_frozen_files += $(handoff_frozen)/gds/wpq_top.gds

$(foreach block,$(PARTITIONS),\
  $(eval $(call handoff_copy,$(handoff_frozen)/lef/$(block).lef,build/$(block)/views_final/$(block).lef)) \
  $(eval handoff_frozen_files += $(handoff_frozen)/lef/$(block).lef) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,$(handoff_frozen)/lib/$(block)_$(corner).lib,build/$(block)/views_final/$(block)_$(corner).lib)) \
    $(eval handoff_frozen_files += $(handoff_frozen)/lib/$(block)_$(corner).lib)))

$(foreach level,$(LEVELS),\
  $(eval $(call handoff_copy,$(handoff_frozen)/verilog/$(level).v,build/$(level)/final.v)) \
  $(eval handoff_frozen_files += $(handoff_frozen)/verilog/$(level).v) \
  $(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_copy,$(handoff_frozen)/sdc/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc)) \
    $(eval handoff_frozen_files += $(handoff_frozen)/sdc/$(level)_$(mode).sdc)) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(handoff_frozen)/spef/$(level)_$(corner).spef: $(SIGNOFF_STATUS)/$(level)) \
    $(eval handoff_frozen_files += $(handoff_frozen)/spef/$(level)_$(corner).spef)))

# The sign-off run leaves its SPEF beside its report, not as a make target.
$(handoff_frozen)/spef/%.spef:
	@level=$$(echo $* | sed 's/_[A-Z][A-Z]$$//'); corner=$$(echo $* | sed 's/.*_//'); \
	test -s build/signoff/$$level/parasitics/$$corner.spef || { echo "build/signoff/$$level/parasitics/$$corner.spef is missing" >&2; exit 1; }; \
	mkdir -p $(@D); cp build/signoff/$$level/parasitics/$$corner.spef $@

.PHONY: handoff handoff-frozen
handoff-frozen: $(handoff_frozen_files)
	@echo "handoff: $(words $(handoff_frozen_files)) files of the frozen design in $(handoff_frozen)"
handoff: handoff-frozen
