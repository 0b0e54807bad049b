# ============================================================================
# model.mk : Murphi model runs, outside CI
# ============================================================================

MODEL_BUILD     := build/model
MODEL_SECONDS   := 300
MODEL_RUMUR     := rumur --deadlock-detection stuttering
MODEL_CC        := cc -O2 -mcx16
MODEL_ERRATUM   := drained line carries every merged write

# Variants of the pipeline model differ in one constant each
MODEL_ECO_SED   := s/^  ECO_FIX       : false;/  ECO_FIX       : true;/
MODEL_CLEAR_SED := s/^  OPEN_SET_WINS : true;/  OPEN_SET_WINS : false;/

# $(1) run name, $(2) model file, $(3) pass or the invariant expected to fail
define model-run
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	summary=$$(grep -E 'states, [0-9]+ rules fired' $(MODEL_BUILD)/$(1).log | tail -n 1 | tr -d '\t'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, over $(MODEL_SECONDS) s"; exit 1; \
	elif [ "$(3)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): PASS ($$summary)"; \
	  else \
	    echo "model $(1): FAIL, expected to pass"; \
	    grep -m 1 -A 2 'error trace for' $(MODEL_BUILD)/$(1).log; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -q 'invariant "$(3)" failed' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): FAIL as expected, invariant \"$(3)\" ($$summary)"; \
	else \
	  echo "model $(1): unexpected result, expected invariant \"$(3)\" to fail"; \
	  grep -m 1 -A 2 'error trace for' $(MODEL_BUILD)/$(1).log; exit 1; \
	fi
endef

.PHONY: model model-clean

model:
	mkdir -p $(MODEL_BUILD)
	$(call model-run,messages,model/wpq_messages.m,pass)

	sed -e '$(MODEL_ECO_SED)' model/wpq_pipeline.m > $(MODEL_BUILD)/pipeline_eco.m
	sed -e '$(MODEL_ECO_SED)' -e '$(MODEL_CLEAR_SED)' model/wpq_pipeline.m > $(MODEL_BUILD)/pipeline_open_clear.m
	grep -q 'ECO_FIX       : true;' $(MODEL_BUILD)/pipeline_eco.m
	grep -q 'OPEN_SET_WINS : false;' $(MODEL_BUILD)/pipeline_open_clear.m

	$(call model-run,pipeline_frozen,model/wpq_pipeline.m,$(MODEL_ERRATUM))
	$(call model-run,pipeline_eco,$(MODEL_BUILD)/pipeline_eco.m,pass)
	$(call model-run,pipeline_open_clear,$(MODEL_BUILD)/pipeline_open_clear.m,$(MODEL_ERRATUM))

model-clean:
	rm -rf $(MODEL_BUILD)
