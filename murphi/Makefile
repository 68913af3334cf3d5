# Model checks of the replay and ordering rules

RUMUR ?= rumur
BUILD ?= ../build/murphi
THREADS ?= 4
LIMIT ?= 300
export RUMUR BUILD LIMIT

CHECK = ./check.sh

# name | model | expected verdict | constants
# A configuration that must fail runs on one thread, so that the checker
# finds the same shortest counterexample on every run.
define checks
pipeline|pipeline.m|pass|
pipeline_released_replay_invisible|pipeline.m|request reaches its FIFO out of acceptance order|RULES=1
pipeline_free_at_handshake|pipeline.m|request routed by a freed entry|RULES=2
pipeline_engine_takes_reserved_slot|pipeline.m|command waits at C4 (host path bound)|RULES=3
pipeline_replay_visible_to_c3|pipeline.m|host command routed to a line in transit|RULES=4
pipeline_remap_ignores_held|pipeline.m|pass|RULES=5
pipeline_no_bypass|pipeline.m|host command routed to a line in transit|RULES=6
pipeline_release_without_room|pipeline.m|command waits at C4 (host path bound)|RULES=7
pipeline_slot_bound|pipeline.m|sequencer starved of command slots|SLOT_LIMIT=3
pipeline_stream|pipeline.m|pass|STREAM=1 QUEUE_SIZE=16 FIFO_DEPTH=16 MAX_REQUESTS=22 ORDER_SPAN=32 DELAY_LIMIT=18
pipeline_stream_delay|pipeline.m|remap update delayed past the limit|STREAM=1 QUEUE_SIZE=16 FIFO_DEPTH=16 MAX_REQUESTS=22 ORDER_SPAN=32 DELAY_LIMIT=17
messages|messages.m|pass|HOST_PAGES=1 SWAPS=2 FAST_RESET=0 SLOW_RESET=0 CORE_RESET=0
messages_both_pages|messages.m|pass|SWAPS=1 FAST_RESET=0 SLOW_RESET=0 CORE_RESET=0
messages_fast_reset|messages.m|pass|HOST_PAGES=1 CONTROLLER_DEPTH=1 SLOW_RESET=0 CORE_RESET=0
messages_slow_reset|messages.m|pass|HOST_PAGES=1 CONTROLLER_DEPTH=1 FAST_RESET=0 CORE_RESET=0
messages_core_reset|messages.m|pass|HOST_PAGES=1 FAST_RESET=0 SLOW_RESET=0
messages_two_fast_resets|messages.m|pass|HOST_PAGES=1 CONTROLLER_DEPTH=1 MAX_REQUESTS=1 SWAPS=2 RESETS=2 SLOW_RESET=0 CORE_RESET=0
messages_liveness|messages.m|pass|CHECK_LIVENESS=1 HOST_PAGES=1 CONTROLLER_DEPTH=1 MAX_REQUESTS=1 SWAPS=2
messages_write_on_landing|messages.m|engine writes a line before its own read of it|RULES=1 HOST_PAGES=1 SWAPS=2 FAST_RESET=0 SLOW_RESET=0 CORE_RESET=0
messages_aborted_held_to_old|messages.m|host command routed to the wrong location|RULES=2 HOST_PAGES=1 CONTROLLER_DEPTH=1 SLOW_RESET=0 CORE_RESET=0
messages_free_at_handshake|messages.m|host command routed to the wrong location|RULES=3 HOST_PAGES=1 SWAPS=2 FAST_RESET=0 SLOW_RESET=0 CORE_RESET=0
messages_ack_before_flush|messages.m|staging buffer overflow|RULES=4 HOST_PAGES=1 CONTROLLER_DEPTH=1 MAX_REQUESTS=1 SWAPS=2 RESETS=2 SLOW_RESET=0 CORE_RESET=0
messages_keep_owed_returns|messages.m|staging buffer overflow|RULES=5 HOST_PAGES=1 CONTROLLER_DEPTH=1 MAX_REQUESTS=1 SWAPS=2 SLOW_RESET=0 CORE_RESET=0
endef

export CHECKS := $(checks)

.PHONY: all clean
all:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "FAIL: $(RUMUR) not found"; exit 1; }
	@mkdir -p $(BUILD)
	@printf '%s\n' "$$CHECKS" > $(BUILD)/checks.list
	@passed=0; failed=0; \
	while IFS='|' read -r name model expect constants; do \
	  [ -n "$$name" ] || continue; \
	  case $$expect in pass) threads=$(THREADS) ;; *) threads=1 ;; esac; \
	  if THREADS=$$threads $(CHECK) "$$model" "$$name" "$$expect" $$constants; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done < $(BUILD)/checks.list; \
	echo "models: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

clean:
	rm -rf $(BUILD)
