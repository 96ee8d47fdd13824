# ----------------------------------------------------------------
# model.mk  Murphi protocol models of the slice
# ----------------------------------------------------------------

MODEL_SRC     := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := txs_msgflow txs_sched_pipe
MODEL_THREADS := 4
MODEL_RUMUR   := --threads $(MODEL_THREADS) --pack-state off --colour off
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# Each fault switch is set false in a copy of its model, and the copy must fail.
MODEL_FAULTS  ?= txs_msgflow:QUIET_TIME txs_msgflow:DISCARD_RULE txs_msgflow:CREDIT_RESET \
                 txs_sched_pipe:FORWARDING txs_sched_pipe:DOORBELL_WINS \
                 txs_sched_pipe:RECHECK_PAUSED txs_sched_pipe:TICK_WINS \
                 txs_sched_pipe:AGE_AT_UPDATE txs_sched_pipe:SWEEP_SEES_UPDATE \
                 txs_sched_pipe:COMMIT_STAMPS_NOW txs_sched_pipe:RESET_SETS_OLD \
                 txs_sched_pipe:WAKE_AT_REFILL

.PHONY: model model-faults

# ----------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 "State Space Explored" $(MODEL_BUILD)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; switch=$${fault#*:}; copy=$(MODEL_BUILD)/faults/$$name-$$switch; \
	  sed "s/^\(  $$switch: *\)true;/\1false;/" $(MODEL_SRC)/$$name.m > $$copy.m; \
	  if cmp -s $$copy.m $(MODEL_SRC)/$$name.m; then echo "$$name $$switch: switch not found"; exit 1; fi; \
	  rumur $(MODEL_RUMUR) --output $$copy.c $$copy.m > /dev/null || exit 1; \
	  cc $(MODEL_CFLAGS) -o $$copy.bin $$copy.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$copy.bin > $$copy.log 2>&1; \
	  if grep -q "error(s) found" $$copy.log; then \
	    echo "$$name $$switch false: $$(grep -m1 -E 'Assertion failed|invariant .* failed' $$copy.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$name $$switch false: NOT DETECTED"; exit 1; \
	  fi; \
	done
