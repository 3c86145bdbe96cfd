# Murphi models of the line window, the gather pipeline and the host replay rule

MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR     ?= murphi
MODEL_BUILD   ?= build/murphi
MODEL_LIMIT   ?= 300
MODEL_NAMES   := line_window gather_pipeline host_replay
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16
MODEL_THREADS ?= 3

# Broken copies: model, name and the constants that change. Each one must
# end in a counterexample.
MODEL_MUTANTS := \
  line_window:guard:GUARD=0 \
  line_window:late_events:EVENTS_WITHIN_LINE=false \
  line_window:handshake_reset:HANDSHAKE_IN_CROSSING=false \
  line_window:ack_low:WAIT_ACK_LOW=false \
  line_window:core_reset:CORE_RESET_RELOCKS=false \
  line_window:accepted_reference:RELOCKED_COUNTS_AS_UP=false \
  gather_pipeline:guard:GUARD=0 \
  gather_pipeline:short_line:LINE_CYCLES=8 \
  gather_pipeline:early_end:HEADER_CYCLE=0,WRITE_STAGES=4 \
  gather_pipeline:column_low:COLUMN_LOW_CHECK=false \
  gather_pipeline:column_high:COLUMN_HIGH_CHECK=false \
  host_replay:replay_reset:REPLAY_SURVIVES_SYS_RESET=false \
  host_replay:drop_older:DROP_OLDER=false \
  host_replay:repeat_store:REPEAT_FROM_STORE=false \
  host_replay:session_check:SESSION_CHECK=false \
  host_replay:open_keeps_last:OPEN_FORGETS_LAST=false \
  host_replay:open_any_session:OPEN_NAMES_CURRENT=false,OPEN_REPEAT_ANSWERED=false \
  host_replay:open_old_session:OPEN_NAMES_CURRENT=false,SESSIONS=8 \
  host_replay:open_repeat_run:OPEN_REPEAT_ANSWERED=false \
  host_replay:open_session_from_one:OPEN_FRESH_SESSION=false

.PHONY: model model-mutants model-tool

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) $< --output $@.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

model: model-tool $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; rc=$$?; \
	  took=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$states, $${took} s"; \
	  elif [ $$rc -eq 124 ]; then \
	    echo "model $$name: FAIL, over $(MODEL_LIMIT) s"; status=1; \
	  else \
	    echo "model $$name: FAIL (exit $$rc), see $$log"; \
	    grep -A2 'error trace for' $$log | sed -n 3p; grep -m1 'liveness property' $$log; status=1; \
	  fi; \
	done; \
	exit $$status

model-mutants: | model-tool
	@mkdir -p $(MODEL_BUILD)/mutants
	@status=0; \
	run_mutant() { \
	  base=$(MODEL_BUILD)/mutants/$$1_$$2; \
	  if cmp -s $(MODEL_DIR)/$$1.m $$base.m; then echo "mutant $$1 $$2: FAIL, nothing changed"; return 1; fi; \
	  rumur --quiet --threads $(MODEL_THREADS) $$base.m --output $$base.c && $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread \
	    || { echo "mutant $$1 $$2: FAIL, does not build"; return 1; }; \
	  timeout $(MODEL_LIMIT) $$base > $$base.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q 'error trace for' $$base.log; then \
	    echo "mutant $$1 $$2: caught, $$(grep -A2 'error trace for' $$base.log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	  elif [ $$rc -eq 1 ] && grep -q 'liveness property .* violated' $$base.log; then \
	    echo "mutant $$1 $$2: caught, $$(grep -m1 'liveness property' $$base.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "mutant $$1 $$2: FAIL, not caught (exit $$rc)"; return 1; \
	  fi; \
	}; \
	for entry in $(MODEL_MUTANTS); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  copy=$(MODEL_BUILD)/mutants/$$1_$$2.m; \
	  cp $(MODEL_DIR)/$$1.m $$copy; \
	  for change in $$(echo $$3 | tr ',' ' '); do \
	    sed -i "s/^  $${change%%=*}: [^;]*;/  $${change%%=*}: $${change#*=};/" $$copy; \
	  done; \
	  run_mutant $$1 $$2 || status=1; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
