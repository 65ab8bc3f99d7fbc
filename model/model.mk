# Protocol models (Rumur) and the reference model's own tests

MODEL_BUILD ?= build/model
RUMUR_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
PROTOCOL_MODELS := links pipeline

.PHONY: model model-test model-throughput $(addprefix model-,$(PROTOCOL_MODELS))

model: $(addprefix model-,$(PROTOCOL_MODELS))

# The verifier exits non-zero on an error, a failed invariant, a cover that is
# never hit or a liveness property that does not hold, and timeout ends a run
# that passes the specification's five minutes.
$(addprefix model-,$(PROTOCOL_MODELS)): model-%: model/rumur/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(RUMUR_THREADS) --pack-state off --output $(MODEL_BUILD)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	set -o pipefail; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* \
	  | grep -v -e 'states explored in' -e 'further liveness constraints' > $(MODEL_BUILD)/$*.log
	grep -A3 -e '^Status' -e 'State Space Explored' $(MODEL_BUILD)/$*.log

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py model/test_workload.py

model-throughput:
	python3 model/throughput.py
