# ============================================================================
# mk/model.mk                          Murphi models of the ordering rules
# ============================================================================

MODEL_DIR      := $(BUILD)/model
MODEL_RUMUR    := rumur
MODEL_CC       := gcc
MODEL_CFLAGS   := -std=gnu11 -O2 -mcx16
MODEL_TIMEOUT  := 300

# ----------------------------------------------------------------------------
# Runs: model file and the constants each run sets
# ----------------------------------------------------------------------------

MODEL_RUNS := messages_memory messages_register messages_early_reset messages_parked_core \
              check_hazard check_returns check_rob check_forward check_stream \
              check_age

messages_memory_SOURCE      := model/dmem_messages.m
messages_memory_SET         :=
messages_register_SOURCE    := model/dmem_messages.m
messages_register_SET       := MemoryTraffic=false RegisterTraffic=true
messages_early_reset_SOURCE := model/dmem_messages.m
messages_early_reset_SET    := MemoryTraffic=false RegisterTraffic=true EarlyCoreReset=true
messages_parked_core_SOURCE := model/dmem_messages.m
messages_parked_core_SET    := MemoryTraffic=false RegisterTraffic=true ParkedCore=true

check_hazard_SOURCE         := model/dmem_check_stage.m
check_hazard_SET            :=
check_returns_SOURCE        := model/dmem_check_stage.m
check_returns_SET           := NumBanks=3 RowsPerBank=1 RobSize=3 Stores=0 Partial=1 Marks=0
check_rob_SOURCE            := model/dmem_check_stage.m
check_rob_SET               := NumBanks=2 RowsPerBank=1 RobSize=4 Stores=1 Partial=0 ResultSlots=1
check_forward_SOURCE        := model/dmem_check_stage.m
check_forward_SET           := NumBanks=2 RowsPerBank=1 RobSize=4 SbSize=3 Stores=2 Partial=0 Marks=0
check_stream_SOURCE         := model/dmem_check_stage.m
check_stream_SET            := NumBanks=2 RowsPerBank=1 QueueDepth=3 RobSize=16 Stores=0 \
                               Partial=0 Marks=0 StreamOnly=true
check_age_SOURCE            := model/dmem_check_stage.m
check_age_SET               := QueueDepth=3 RobSize=4 Partial=1 Marks=0 \
                               AgeLimit=8 WaitCheck=true WaitSlack=0

# ----------------------------------------------------------------------------
# Generate, compile and check
# ----------------------------------------------------------------------------

MODEL_MISSES := $(strip $(foreach run,$(MODEL_RUNS),$(if $($(run)_MISS),$(run))))

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_RUNS))) ## Murphi models, outside CI (about 20 minutes)
	@echo "model: $(words $(MODEL_RUNS)) runs passed, listed misses: $(or $(MODEL_MISSES),none)"
	@cat $^

define MODEL_RUN
$(MODEL_DIR)/$(1).m: $($(1)_SOURCE) mk/model.mk
	@mkdir -p $(MODEL_DIR)
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model: $(MODEL_RUMUR) not found (apt-get install rumur)"; exit 1; }
	cp $$< $$@.tmp
	@for setting in $($(1)_SET); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  sed -i "s/^\(  $$$$name: *\)[^;]*;/\1$$$$value;/" $$@.tmp; \
	  grep -q "^  $$$$name: *$$$$value;" $$@.tmp || { echo "model: $(1) cannot set $$$$setting"; exit 1; }; \
	done
	mv $$@.tmp $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call MODEL_RUN,$(run))))

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(MODEL_RUMUR) --threads 1 --pack-state off --deadlock-detection off --quiet $< --output $@

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The liveness property is the deadlock check, so the verifier's own
# deadlock detection stays off: the clock edge of the check-stage model and
# the reset rules of the message model are always enabled. A run with a
# listed miss passes only when it stops on exactly that assertion, so the
# miss stays visible and the run fails once the design no longer shows it.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_DIR)/$*.log | tail -1); \
	miss="$($*_MISS)"; \
	if [ -n "$$miss" ]; then \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] \
	     || [ "$$(grep -c 'Assertion failed: .*: ' $(MODEL_DIR)/$*.log)" -ne 1 ] \
	     || ! grep 'Assertion failed: ' $(MODEL_DIR)/$*.log | grep -qF ": $$miss"; then \
	    echo "model: $* did not stop on its listed miss \"$$miss\" (exit $$status), see $(MODEL_DIR)/$*.log"; \
	    exit 1; \
	  fi; \
	  printf "%-20s %10s states %5s s   LISTED MISS: %s\n" $* $$states $$seconds "$$miss" > $@; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model: $* FAILED (exit $$status after $$seconds s), see $(MODEL_DIR)/$*.log"; \
	  exit 1; \
	else \
	  printf "%-20s %10s states %5s s\n" $* $$states $$seconds > $@; \
	fi
	@cat $@

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
