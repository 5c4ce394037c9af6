# Ordering models

FORMAL_DIR := build/formal
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODELS := ordering_messages ordering_pipeline

# Broken variants as model:constant:value:expected message, with underscores for spaces.
# Each must fail with its message.
MODEL_VARIANTS := \
  ordering_messages:BROKEN_LATE_CLEAR:1:word_of_a_slot_or_position_that_it_does_not_expect \
  ordering_messages:BROKEN_NO_DROP_ON_CLEAR:1:bank_write_for_a_slot_that_no_longer_owns_the_row \
  ordering_messages:BROKEN_COMMIT_AT_ENQUEUE:1:stale_or_mixed_word \
  ordering_messages:BROKEN_REUSE:1:stale_or_mixed_word \
  ordering_messages:BROKEN_UNORDERED_READS:1:RB_out_of_order \
  ordering_messages:BROKEN_NO_FLUSH:1:finished_symbol_fully_committed \
  ordering_pipeline:BROKEN_REUSE:1:stale_or_mixed_word \
  ordering_pipeline:BROKEN_NO_COLLISION_HOLD:1:index_read_and_write_of_one_word \
  ordering_pipeline:BROKEN_NO_WRITE_GUARD:1:bank_conflict \
  ordering_pipeline:BROKEN_LATE_CLEAR:1:stale_or_mixed_word \
  ordering_pipeline:BROKEN_NO_FORCE:1:waited_past_the_force_limit \
  ordering_pipeline:BROKEN_COMMIT_AT_ENQUEUE:1:stale_or_mixed_word \
  ordering_pipeline:BROKEN_SKIP_ON_HOLD:1:RB_out_of_order \
  ordering_pipeline:BROKEN_FLUSH_COMMIT:1:finished_symbol_fully_committed \
  ordering_pipeline:QUEUE_DEPTH:1:write_queue_overflow \
  ordering_pipeline:STALL_LIMIT:1:held_past_the_stall_limit

# Generate, compile and run one verifier: $(1) model source, $(2) build name
define model_verifier
$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --deadlock-detection stuck \
  --output $(FORMAL_DIR)/$(2).c $(1) && \
$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $(FORMAL_DIR)/$(2) $(FORMAL_DIR)/$(2).c -lpthread && \
{ timeout $(MODEL_SECONDS) $(FORMAL_DIR)/$(2) > $(FORMAL_DIR)/$(2).log 2>&1; echo $$? > $(FORMAL_DIR)/$(2).status; }
endef

.PHONY: model model-run model-variants

model: model-run model-variants

model-run:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	for name in $(MODELS); do \
	  echo "model: checking $$name"; \
	  $(call model_verifier,formal/$$name.m,$$name) || { echo "model: $$name: FAIL: build"; failed=1; continue; }; \
	  status=$$(cat $(FORMAL_DIR)/$$name.status); \
	  grep -a "states, .* rules fired" $(FORMAL_DIR)/$$name.log | sed "s/^[[:space:]]*/model: $$name: /"; \
	  if [ "$$status" = 0 ] && grep -aq "No error found" $(FORMAL_DIR)/$$name.log; then \
	    echo "model: $$name: PASS"; \
	  else \
	    echo "model: $$name: FAIL: exit $$status, see $(FORMAL_DIR)/$$name.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The variants are copies in the build folder with one constant changed.
model-variants:
	@mkdir -p $(FORMAL_DIR)/variants
	@failed=0; \
	for variant in $(MODEL_VARIANTS); do \
	  name=$$(echo $$variant | cut -d: -f1); \
	  constant=$$(echo $$variant | cut -d: -f2); \
	  value=$$(echo $$variant | cut -d: -f3); \
	  message=$$(echo $$variant | cut -d: -f4 | tr _ ' '); \
	  copy=$${name}_$$constant; \
	  sed "s/^  $$constant: [0-9]*;/  $$constant: $$value;/" formal/$$name.m > $(FORMAL_DIR)/variants/$$copy.m; \
	  if cmp -s formal/$$name.m $(FORMAL_DIR)/variants/$$copy.m; then \
	    echo "model: variant $$copy: FAIL: constant not found"; failed=1; continue; \
	  fi; \
	  $(call model_verifier,$(FORMAL_DIR)/variants/$$copy.m,variants/$$copy) || { echo "model: variant $$copy: FAIL: build"; failed=1; continue; }; \
	  status=$$(cat $(FORMAL_DIR)/variants/$$copy.status); \
	  if [ "$$status" = 1 ] && grep -aq "$$message" $(FORMAL_DIR)/variants/$$copy.log; then \
	    echo "model: variant $$copy: fails as expected ($$message)"; \
	  else \
	    echo "model: variant $$copy: FAIL: exit $$status without \"$$message\""; failed=1; \
	  fi; \
	done; \
	exit $$failed
