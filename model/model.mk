MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

.PHONY: model model_force
model: $(MODEL_DIR)/pxd_xbar_messages.log $(MODEL_DIR)/pxd_xbar_pipeline.log

# one model at a time to stay within the thread budget
$(MODEL_DIR)/pxd_xbar_pipeline.log: | $(MODEL_DIR)/pxd_xbar_messages.log

$(MODEL_DIR)/%.log: model/%.m model_force
	mkdir -p $(MODEL_DIR)
	rm -f $@
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$*.verifier $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$*.verifier > $(MODEL_DIR)/$*.out 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$*.out
	grep -A2 'State Space Explored' $(MODEL_DIR)/$*.out | tail -n 1
	mv $(MODEL_DIR)/$*.out $@
