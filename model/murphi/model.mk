# Murphi protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300

# Bring back one rule as first written, to see a model fail (0 keeps every rule).
MODEL_BREAK_LCAS ?= 0
MODEL_BREAK_READ_PATH ?= 0

# Runs: model file, constants set for the run, deadlock check.
# The read path's clocks always have a rule to fire, so its runs check progress instead.
MODEL_RUNS := lcas_messages read_path read_path_stalls
lcas_messages_MODEL := lcas_messages
lcas_messages_SET := BROKEN=$(MODEL_BREAK_LCAS)
lcas_messages_DEADLOCK := stuck
read_path_MODEL := read_path
read_path_SET := BROKEN=$(MODEL_BREAK_READ_PATH)
read_path_DEADLOCK := off
read_path_stalls_MODEL := read_path
read_path_stalls_SET := BROKEN=$(MODEL_BREAK_READ_PATH) STALLS=true FIFO_WORDS=3 MAX_LEAD=1 MAX_LOSSES=0 MAX_CHANGES=0
read_path_stalls_DEADLOCK := off

.PHONY: model
model: $(addprefix model-,$(MODEL_RUNS))

.PHONY: $(addprefix model-,$(MODEL_RUNS))
$(addprefix model-,$(MODEL_RUNS)): model-%:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating the checker"
	@cp $(MODEL_SOURCE)/$($*_MODEL).m $(MODEL_BUILD)/$*.m
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(MODEL_BUILD)/$*.m || { echo "model $*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
	  echo "model $*: $$name = $$value"; \
	done
	@rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $($*_DEADLOCK) \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking (limit $(MODEL_TIME_LIMIT) s)"
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -h -i "assertion failed\|invariant\|deadlock\|undefined value\|states,\|error(s)" $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/model $*: /"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL (over $(MODEL_TIME_LIMIT) s)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (trace in $(MODEL_BUILD)/$*.log)"; exit 1; fi; \
	echo "model $*: PASS"
