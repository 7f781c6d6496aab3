# Murphi models

MODEL := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_FLAGS_messages := --deadlock-detection stuck
MODEL_FLAGS_pipeline := --deadlock-detection stuttering

# Each variant switches off one decided rule and must fail with the named error.
define MODEL_VARIANTS
messages COUNT_AT_ACCEPT=true deadlock
messages SYSTEM_RELEASE_WAITS_FOR_AGENT=false release passes an older store
messages LINK_DROPS_OLD_RESPONSES=false acknowledgment for a store from before the link fell
messages STORE_MARKS_FILL_STALE=false load returns an older value than the newest permitted
messages ACQUIRE_MARKS_FILL_STALE=false load returns an older value than the newest permitted
pipeline SAME_LINE_WAIT=false load returns wrong data
pipeline WATCH_OLDER_ENTRIES_ONLY=false deadlock
pipeline COUNT_STAGED_LOADS=false,MISS_COUNT=2 no free miss register for a missing load
pipeline TAG_BYPASS=false an installing miss register owns its way
pipeline TAG_BYPASS_PREVIOUS=false an installing miss register owns its way
pipeline UPDATE_PER_SECTOR=false load returns wrong data
pipeline SKIP_PENDING_WAYS=false an installing miss register owns its way
pipeline REGULAR_INSTALL_CLEARS_CLASS=false load returns data fetched before an acquire
pipeline PARITY_MISS_PER_WAY=false a line lives in one way
endef
export MODEL_VARIANTS

.PHONY: model model-messages model-pipeline model-variants

model: model-messages model-pipeline model-variants

# Generate and compile a checker: $(call model_checker,source,name,flags)
define model_checker
	@mkdir -p $(MODEL)
	rumur --threads $(THREADS) $(3) --output $(MODEL)/$(2).c $(1) > $(MODEL)/$(2).rumur.log 2>&1 \
		|| (cat $(MODEL)/$(2).rumur.log; exit 1)
	gcc $(MODEL_CFLAGS) -o $(MODEL)/$(2) $(MODEL)/$(2).c -lpthread
endef

# Run one model in full; every 50th progress line is shown and the whole output kept
model-messages model-pipeline: model-%: model/%.m
	$(call model_checker,$<,$*,$(MODEL_FLAGS_$*))
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@set -o pipefail; start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL)/$* 2>&1 | tee $(MODEL)/$*.log \
		| awk '!/states explored|liveness constraints/ || ++count % 50 == 0 { print; fflush() }'; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL)/$*.log; then \
		echo "model: $* FAILED after $$seconds s, see $(MODEL)/$*.log"; exit 1; fi; \
	echo "model: $* passed, $$(grep -Eo '[0-9]+ states' $(MODEL)/$*.log | tail -n 1) in $$seconds s"

# Run every variant and require its own error
model-variants: model/messages.m model/pipeline.m
	@mkdir -p $(MODEL)/variants
	@failed=0; index=0; \
	while read -r base settings expect; do \
		[ -n "$$base" ] || continue; \
		index=$$((index + 1)); \
		name=$$base-$$index; \
		source=$(MODEL)/variants/$$name.m; \
		cp model/$$base.m $$source; \
		for setting in $${settings//,/ }; do \
			constant=$${setting%%=*}; value=$${setting#*=}; \
			grep -q "^  $$constant: " $$source || { echo "model: $$name has no constant $$constant"; exit 1; }; \
			sed -i "s/^  $$constant: [^;]*;/  $$constant: $$value;/" $$source; \
		done; \
		flags=$$([ $$base = messages ] && echo "$(MODEL_FLAGS_messages)" || echo "$(MODEL_FLAGS_pipeline)"); \
		rumur --threads $(THREADS) $$flags --output $(MODEL)/variants/$$name.c $$source \
			> $(MODEL)/variants/$$name.rumur.log 2>&1 || { cat $(MODEL)/variants/$$name.rumur.log; exit 1; }; \
		gcc $(MODEL_CFLAGS) -o $(MODEL)/variants/$$name $(MODEL)/variants/$$name.c -lpthread || exit 1; \
		start=$$(date +%s); \
		timeout $(MODEL_TIMEOUT) $(MODEL)/variants/$$name > $(MODEL)/variants/$$name.log 2>&1; \
		status=$$?; seconds=$$(( $$(date +%s) - start )); \
		if [ $$status -ne 124 ] && grep -A 3 "error trace for" $(MODEL)/variants/$$name.log | grep -qF "$$expect"; then \
			echo "model: $$name ($$settings) fails as expected in $$seconds s: $$expect"; \
		else \
			echo "model: $$name ($$settings) FAILED, expected \"$$expect\", see $(MODEL)/variants/$$name.log"; \
			failed=$$((failed + 1)); \
		fi; \
	done <<< "$$MODEL_VARIANTS"; \
	[ $$failed -eq 0 ]
