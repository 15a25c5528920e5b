# ===========================================================================
# murphi.mk : protocol model checks with rumur
# ===========================================================================

MURPHI_DIR     := $(dir $(lastword $(MAKEFILE_LIST)))
MURPHI_BUILD   ?= build/murphi
MURPHI_THREADS ?= 2
MURPHI_TIMEOUT ?= 300
RUMUR          ?= rumur
MURPHI_CC      ?= cc -O2 -mcx16

# Runs: name, model, constant overrides (NAME=VALUE, comma separated),
# expected result (pass, or the error text that the counterexample prints,
# with _ for blanks)
MURPHI_RUNS := \
  residency_plan;residency;; \
  residency_block_end;residency;RELEASE_AT_BLOCK_END=true;deadlock \
  residency_two_parts;residency;PARTS=2,SLOTS=2,KEYS=3,IDS=1,ROWS=1,FILL_DEPTH=1,PAIRED_BLOCKS=false,CHECK_LIVENESS=false;pass \
  residency_shared_queue;residency;PARTS=2,SLOTS=2,KEYS=3,IDS=1,ROWS=1,FILL_DEPTH=1,PAIRED_BLOCKS=false,CHECK_LIVENESS=false,SHARED_LOOKUP_QUEUE=true;deadlock \
  lookup_plan;lookup_pipe;;pass \
  lookup_no_skip;lookup_pipe;SKIP_BUSY_SLOT=false;allocation_of_a_slot_being_written \
  lookup_no_stall;lookup_pipe;STALL_BUSY_HIT=false;lookup_completes_on_a_slot_without_its_key \
  lookup_intake_busy_tracker;lookup_pipe;WAIT_TRACKER_FREE=false;use_count_equals_holding_requests \
  lookup_intake_busy_pipe;lookup_pipe;WAIT_PIPE_IDLE=false;lookup_completes_on_a_slot_without_its_key

.PHONY: model
model:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@failed=0; \
	IFS='|'; for run in $$(echo '$(MURPHI_RUNS)' | sed 's/ \+/|/g; s/^|//; s/|$$//'); do \
	  name=$$(echo "$$run" | cut -d';' -f1); \
	  src=$$(echo "$$run" | cut -d';' -f2); \
	  sets=$$(echo "$$run" | cut -d';' -f3); \
	  want=$$(echo "$$run" | cut -d';' -f4 | tr '_' ' '); \
	  [ -n "$$want" ] || want=pass; \
	  out=$(MURPHI_BUILD)/$$name; \
	  cp $(MURPHI_DIR)$$src.m $$out.m; \
	  for set in $$(echo "$$sets" | tr ',' '|'); do \
	    key=$${set%%=*}; value=$${set#*=}; \
	    grep -q "^  $$key *:" $$out.m || { echo "$$name: no constant $$key"; failed=1; continue 2; }; \
	    sed -i "s/^\(  $$key *: *\)[^;]*;/\1$$value;/" $$out.m; \
	  done; \
	  if ! $(RUMUR) --quiet --threads $(MURPHI_THREADS) --output $$out.c $$out.m \
	     || ! $(MURPHI_CC) -o $$out $$out.c -lpthread; then \
	    echo "$$name: FAIL (build)"; failed=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_TIMEOUT) $$out > $$out.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '^[[:space:]]*[0-9]+ states' $$out.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 124 ]; then \
	    echo "$$name: FAIL (time-out after $(MURPHI_TIMEOUT) s)"; failed=1; \
	  elif [ "$$want" = pass ]; then \
	    if [ $$rc -eq 0 ] && grep -q 'No error found' $$out.log; then \
	      echo "$$name: pass, $$states in $$seconds s"; \
	    else \
	      echo "$$name: FAIL, see $$out.log"; failed=1; \
	    fi; \
	  else \
	    if [ $$rc -ne 0 ] && grep -A2 'error trace for' $$out.log | grep -qF "$$want"; then \
	      echo "$$name: counterexample found as expected ($$want), $$states in $$seconds s"; \
	    else \
	      echo "$$name: FAIL, expected counterexample '$$want' not found, see $$out.log"; failed=1; \
	    fi; \
	  fi; \
	done; \
	exit $$failed
