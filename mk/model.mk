# ----------------------------------------------------------------------------
# model.mk: reference, cycle and protocol models
# ----------------------------------------------------------------------------
MODEL_BUILD    := build/model
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_CC       := cc
MODEL_PYTHON   := python3

# Depth bound of the pipeline model in core cycles (see doc/models.rst)
MODEL_PIPELINE_BOUND := 5

.PHONY: model model-test model-messages model-pipeline model-cycle

# Keep the including Makefile's default goal
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

model: model-tools model-messages model-pipeline model-cycle

# The Murphi compiler comes from the Debian package
.PHONY: model-tools
model-tools:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model-test:
	$(MODEL_PYTHON) -m pytest -q model/tests

# Murphi models
$(MODEL_BUILD)/nr_messages.c: model/murphi/nr_messages.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/nr_pipeline.c: model/murphi/nr_pipeline.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --bound $(MODEL_PIPELINE_BOUND) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

model-messages: $(MODEL_BUILD)/nr_messages.bin
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/nr_messages.log 2>&1 || true
	tail -n 8 $(MODEL_BUILD)/nr_messages.log
	grep -q "No error found" $(MODEL_BUILD)/nr_messages.log

model-pipeline: $(MODEL_BUILD)/nr_pipeline.bin
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/nr_pipeline.log 2>&1 || true
	tail -n 8 $(MODEL_BUILD)/nr_pipeline.log
	grep -q "No error found" $(MODEL_BUILD)/nr_pipeline.log

# Arbitration cycle model, every scenario at its default size
model-cycle:
	$(MODEL_PYTHON) model/cycle_model.py

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
