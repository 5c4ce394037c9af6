# Ordering models

FORMAL_DIR := build/formal
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# Compile jobs for the variants beside a running verifier
VARIANT_BUILD_JOBS ?= 2

# The pipeline model drops the commit of a word accepted at the edge of its symbol's clear, as the
# RTL does. The variant with that commit kept is the fault the model first found in the RTL.
PIPELINE_FIXED := CLEAR_EDGE_COMMIT=0

# Runs that must pass, as model or model:constant=value,...
MODEL_RUNS := \
  ordering_messages \
  ordering_pipeline

# Broken variants as model:constant=value,...:expected message, with underscores for spaces.
# Each must fail with its message.
MODEL_VARIANTS := \
  ordering_messages:BROKEN_LATE_CLEAR=1:word_of_a_slot_or_position_that_it_does_not_expect \
  ordering_messages:BROKEN_NO_DROP_ON_CLEAR=1:commit_from_a_slot_that_does_not_own_the_count \
  ordering_messages:BROKEN_COMMIT_AT_ENQUEUE=1:data: \
  ordering_messages:BROKEN_REUSE=1:stale_or_mixed_word \
  ordering_messages:BROKEN_UNORDERED_READS=1:RB_out_of_order \
  ordering_messages:BROKEN_NO_FLUSH=1:finished_symbol_fully_committed \
  ordering_messages:BROKEN_NO_STALE=1:commit_from_a_slot_that_does_not_own_the_count \
  ordering_messages:BROKEN_CLEAR_AT_RB0_ONLY=1:returns_an_older_slot \
  ordering_messages:BROKEN_WAIT_ON_FAULT=1:deadlock \
  ordering_messages:BROKEN_FAULT_AT_ABANDON=1:error_beat_for_an_RB_that_its_attempt_can_still_commit \
  ordering_messages:IN_ORDER_ABANDON_RECORDS=1:error_beat_for_an_RB_that_its_attempt_can_still_commit \
  ordering_pipeline:$(PIPELINE_FIXED),BROKEN_REUSE=1:stale_or_mixed_word \
  ordering_pipeline:$(PIPELINE_FIXED),BROKEN_NO_COLLISION_HOLD=1:index_read_and_write_of_one_word \
  ordering_pipeline:$(PIPELINE_FIXED),BROKEN_NO_WRITE_GUARD=1:bank_conflict \
  ordering_pipeline:$(PIPELINE_FIXED),BROKEN_LATE_CLEAR=1:stale_or_mixed_word \
  ordering_pipeline:$(PIPELINE_FIXED),BROKEN_NO_FORCE=1:waited_past_the_force_limit \
  ordering_pipeline:$(PIPELINE_FIXED),BROKEN_COMMIT_AT_ENQUEUE=1:data: \
  ordering_pipeline:$(PIPELINE_FIXED),BROKEN_SKIP_ON_HOLD=1:RB_out_of_order \
  ordering_pipeline:$(PIPELINE_FIXED),BROKEN_FLUSH_COMMIT=1:finished_symbol_fully_committed \
  ordering_pipeline:$(PIPELINE_FIXED),QUEUE_DEPTH=1:write_queue_overflow \
  ordering_pipeline:$(PIPELINE_FIXED),STALL_LIMIT=0:held_past_the_stall_limit \
  ordering_pipeline:$(PIPELINE_FIXED),BROKEN_NO_STALE=1:commit_from_a_slot_that_does_not_own_the_count \
  ordering_pipeline:$(PIPELINE_FIXED),BROKEN_CLEAR_AT_RB0_ONLY=1:returns_an_older_slot \
  ordering_pipeline:$(PIPELINE_FIXED),BROKEN_FAULT_AT_ABANDON=1:error_beat_for_an_RB_that_its_attempt_can_still_commit \
  ordering_pipeline:$(PIPELINE_FIXED),IN_ORDER_ABANDON_RECORDS=1:error_beat_for_an_RB_that_its_attempt_can_still_commit \
  ordering_pipeline:CLEAR_EDGE_COMMIT=1:commit_from_a_slot_that_does_not_own_the_count

# Copy model $$name to $$copy.m with each constant=value of $$constants set, failing on a missing constant
define model_copy
( cp formal/$$name.m $$copy.m && \
  for pair in $$(echo "$$constants" | tr , ' '); do \
    grep -q "^  $${pair%%=*}: [0-9]*;" $$copy.m || exit 1; \
    sed -i "s/^  $${pair%%=*}: [0-9]*;/  $${pair%%=*}: $${pair#*=};/" $$copy.m || exit 1; \
  done )
endef

# Generate and compile the verifier of $$copy.m
define model_build
$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --deadlock-detection stuck \
  --output $$copy.c $$copy.m && \
$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $$copy $$copy.c -lpthread
endef

# Run the verifier of $$copy, keeping its exit status
define model_check
timeout $(MODEL_SECONDS) $$copy > $$copy.log 2>&1; echo $$? > $$copy.status
endef

.PHONY: model model-run model-variants model-variants-build model-variants-check

# Build the variants while the models run, run the variants even when a model fails, and fail at
# the end. Each verifier runs 4 threads and two compile jobs run beside it, so the target never
# runs more than 6 threads, and the verifiers run one at a time.
model:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-variants-build & build=$$!; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-run || status=1; \
	wait $$build || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-variants-check || status=1; \
	exit $$status

# The models build in parallel, one compile job each.
model-run:
	@mkdir -p $(FORMAL_DIR)
	@echo "model: building $(words $(MODEL_RUNS)) verifiers"; \
	running=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; \
	  constants=$$(echo "$$run:" | cut -d: -f2); \
	  copy=$(FORMAL_DIR)/$$(echo "$$run" | tr ':,=' '___'); \
	  rm -f $$copy $$copy.status; \
	  { $(model_copy) && $(model_build); } > $$copy.build.log 2>&1 & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(MODEL_THREADS) ]; then wait; running=0; fi; \
	done; \
	wait; \
	failed=0; \
	for run in $(MODEL_RUNS); do \
	  label=$$(echo "$$run" | tr ':,=' '___'); \
	  copy=$(FORMAL_DIR)/$$label; \
	  if [ ! -x $$copy ]; then echo "model: $$label: FAIL: build, see $$copy.build.log"; failed=1; continue; fi; \
	  echo "model: checking $$label"; \
	  $(model_check); \
	  status=$$(cat $$copy.status); \
	  grep -a "states, .* rules fired" $$copy.log | sed "s/^[[:space:]]*/model: $$label: /"; \
	  if [ "$$status" = 0 ] && grep -aq "No error found" $$copy.log; then \
	    echo "model: $$label: PASS"; \
	  else \
	    grep -a -m1 "Assertion failed\|Invariant .* failed\|not hit\|deadlock" $$copy.log | sed "s/^[[:space:]]*/model: $$label: /"; \
	    echo "model: $$label: FAIL: exit $$status, see $$copy.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

model-variants: model-variants-build
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-variants-check

# The variants are copies in the build folder with constants changed.
model-variants-build:
	@mkdir -p $(FORMAL_DIR)/variants
	@echo "model: building $(words $(MODEL_VARIANTS)) variants, $(VARIANT_BUILD_JOBS) at a time"; \
	running=0; \
	for variant in $(MODEL_VARIANTS); do \
	  name=$$(echo "$$variant" | cut -d: -f1); \
	  constants=$$(echo "$$variant" | cut -d: -f2); \
	  copy=$(FORMAL_DIR)/variants/$${name}_$$(echo "$$constants" | sed "s/^$(PIPELINE_FIXED),//" | tr ',=' '__'); \
	  rm -f $$copy $$copy.status; \
	  { $(model_copy) && $(model_build); } > $$copy.build.log 2>&1 & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(VARIANT_BUILD_JOBS) ]; then wait; running=0; fi; \
	done; \
	wait; \
	echo "model: variants built"

model-variants-check:
	@failed=0; \
	for variant in $(MODEL_VARIANTS); do \
	  name=$$(echo "$$variant" | cut -d: -f1); \
	  constants=$$(echo "$$variant" | cut -d: -f2); \
	  message=$$(echo "$$variant" | cut -d: -f3- | tr _ ' '); \
	  label=$${name}_$$(echo "$$constants" | sed "s/^$(PIPELINE_FIXED),//" | tr ',=' '__'); \
	  copy=$(FORMAL_DIR)/variants/$$label; \
	  if [ ! -x $$copy ]; then echo "model: variant $$label: FAIL: build, see $$copy.build.log"; failed=1; continue; fi; \
	  $(model_check); \
	  status=$$(cat $$copy.status); \
	  if [ "$$status" = 1 ] && grep -aq "$$message" $$copy.log; then \
	    echo "model: variant $$label: fails as expected ($$message)"; \
	  else \
	    echo "model: variant $$label: FAIL: exit $$status without \"$$message\""; failed=1; \
	  fi; \
	done; \
	exit $$failed
