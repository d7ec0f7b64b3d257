model_default_goal := $(.DEFAULT_GOAL)

MODEL_OUT ?= build/model
MODEL_TIME_LIMIT ?= 300
MODEL_THREADS ?= 2

# configurations: name, model and the constants that differ from the model file
MODEL_RUNS := messages_order messages_checks messages_lookup messages_reset pipeline_order pipeline_lookup pipeline_commit pipeline_miss pipeline_checks pipeline_park

messages_order_SOURCE := model/messages.m
messages_order_SIZES := WORD_BUDGET=3 LOOKUP_BUDGET=0 CLEAN_BUDGET=0 CORE_RESET_BUDGET=0 DMA_RESET_BUDGET=0 REST_CHECK=0
messages_checks_SOURCE := model/messages.m
messages_checks_SIZES := WORD_BUDGET=3 HOST_BUDGET=0 RELOC_BUDGET=3 LOOKUP_BUDGET=0 CLEAN_BUDGET=0 CORE_RESET_BUDGET=0 DMA_RESET_BUDGET=0 REST_CHECK=0
messages_lookup_SOURCE := model/messages.m
messages_lookup_SIZES := WORD_BUDGET=2 LOOKUP_BUDGET=1 CLEAN_BUDGET=1 CORE_RESET_BUDGET=0 DMA_RESET_BUDGET=0 REST_CHECK=0
messages_reset_SOURCE := model/messages.m
messages_reset_SIZES := WORD_BUDGET=2 LOOKUP_BUDGET=0 CLEAN_BUDGET=1 CORE_RESET_BUDGET=1 DMA_RESET_BUDGET=1
pipeline_order_SOURCE := model/pipeline.m
pipeline_order_SIZES := HOST_DEPTH=2 HOST_BUDGET=2 RELOC_BUDGET=1 LOOKUP_BUDGET=0 AGE_BUDGET=1 EVICT_BUDGET=0
pipeline_lookup_SOURCE := model/pipeline.m
pipeline_lookup_SIZES := HOST_DEPTH=1 HOST_BUDGET=2 RELOC_BUDGET=0 LOOKUP_BUDGET=1 AGE_BUDGET=1 EVICT_BUDGET=1
pipeline_commit_SOURCE := model/pipeline.m
pipeline_commit_SIZES := HOST_DEPTH=2 HOST_BUDGET=1 RELOC_BUDGET=1 LOOKUP_BUDGET=1 AGE_BUDGET=1 EVICT_BUDGET=0
pipeline_miss_SOURCE := model/pipeline.m
pipeline_miss_SIZES := SLOTS=2 RESIDENT=1 HOST_DEPTH=1 HOST_BUDGET=1 RELOC_BUDGET=1 LOOKUP_BUDGET=0 AGE_BUDGET=0 EVICT_BUDGET=0
pipeline_checks_SOURCE := model/pipeline.m
pipeline_checks_SIZES := SLOTS=2 RESIDENT=2 HOST_DEPTH=1 HOST_BUDGET=0 RELOC_BUDGET=2 LOOKUP_BUDGET=0 AGE_BUDGET=0 EVICT_BUDGET=0
pipeline_park_SOURCE := model/pipeline.m
pipeline_park_SIZES := SLOTS=1 RESIDENT=1 HOST_DEPTH=1 HOST_BUDGET=1 RELOC_BUDGET=1 LOOKUP_BUDGET=0 AGE_BUDGET=0 EVICT_BUDGET=0

.PHONY: model model-tool $(addprefix model-,$(MODEL_RUNS))

# one run at a time, to keep to the thread budget, and every run even after a failure
model: model-tool
	@failed=""; for run in $(MODEL_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "model: failed:$$failed" >&2; exit 1; fi

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (apt-get install -y rumur)" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler" >&2; exit 1; }

# the sizes are set by rewriting the constant lines, so a name that matches nothing is an error
$(addprefix model-,$(MODEL_RUNS)): model-%: model-tool
	@mkdir -p $(MODEL_OUT)
	cp $($*_SOURCE) $(MODEL_OUT)/$*.m
	@for size in $($*_SIZES); do \
	  name=$${size%%=*}; value=$${size#*=}; \
	  grep -q "^  $$name : [0-9]*;" $(MODEL_OUT)/$*.m || { echo "model: no constant $$name in $($*_SOURCE)" >&2; exit 1; }; \
	  sed -i "s/^  $$name : [0-9]*;/  $$name : $$value;/" $(MODEL_OUT)/$*.m; \
	done
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	cc -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	grep -E "error|states, " $(MODEL_OUT)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$*.log; then \
	  echo "model: $* failed, trace in $(MODEL_OUT)/$*.log" >&2; exit 1; fi

# an included file must not take the default goal from the makefile that includes it
.DEFAULT_GOAL := $(model_default_goal)
