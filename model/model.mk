# Protocol models (Rumur) and the reference model's own tests

MODEL_BUILD ?= build/model
RUMUR_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
PROTOCOL_MODELS := links pipeline pipeline_liveness

.PHONY: model model-test model-throughput $(addprefix model-,$(PROTOCOL_MODELS))

model: $(addprefix model-,$(PROTOCOL_MODELS))

# The liveness model is the pipeline model with one window slot, and the
# properties at its end replaced by those of pipeline_liveness.m. The greps
# stop the run when the constant or the heading is no longer there to edit.
$(MODEL_BUILD)/pipeline_liveness.m: model/rumur/pipeline.m model/rumur/pipeline_liveness.m
	mkdir -p $(MODEL_BUILD)
	grep -q '^  SLOTS: 2;$$' model/rumur/pipeline.m
	grep -q '^-- Properties$$' model/rumur/pipeline.m
	sed -e 's/^  SLOTS: 2;$$/  SLOTS: 1;/' -e '/^-- Properties$$/,$$d' model/rumur/pipeline.m > $@
	cat model/rumur/pipeline_liveness.m >> $@

# The verifier exits non-zero on an error, a failed invariant, a cover that is
# never hit or a liveness property that does not hold, and timeout ends a run
# that passes the specification's five minutes.
define run_protocol_model
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(RUMUR_THREADS) --pack-state off --output $(MODEL_BUILD)/$(1).c $(2)
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	set -o pipefail; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) \
	  | grep -v -e 'states explored in' -e 'further liveness constraints' > $(MODEL_BUILD)/$(1).log
	grep -A3 -e '^Status' -e 'State Space Explored' $(MODEL_BUILD)/$(1).log
endef

model-links model-pipeline: model-%: model/rumur/%.m
	$(call run_protocol_model,$*,$<)

model-pipeline_liveness: $(MODEL_BUILD)/pipeline_liveness.m
	$(call run_protocol_model,pipeline_liveness,$<)

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py model/test_workload.py

model-throughput:
	python3 model/throughput.py
