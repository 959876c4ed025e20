# Murphi model of hit ordering, run outside CI
#
# Each configuration overrides some constants of the model, generates the
# verifier with rumur and runs it for at most five minutes. A timeout is a
# failure. Configurations in MODEL_PASS must find no error. Those in
# MODEL_FAIL take back one rule of the merge each and must fail with the
# named property. Those in MODEL_OPEN hold hazards that the design has not
# closed, so model-open fails while any is listed.

MODEL_DIR := $(abspath build/model)
MODEL_SRC := model/hit_order.m
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# constant overrides per configuration
MODEL_order := NL=2
MODEL_progress := CHECK_PROGRESS=true
MODEL_stop := USE_STOP=true MAXEV=1
MODEL_write_order := NL=2 FIX_LISTS=false
MODEL_reset := USE_RESET=true MAXEV=1
MODEL_adc := USE_ADC=true MAXEV=1
MODEL_stop_all := NP=1 USE_STOP=true MAXEV=1 LONGSTOP=true
MODEL_old_count := USE_RESET=true MAXEV=1 FIX_SETTLE=false
MODEL_slipped_count := USE_ADC=true MAXEV=1 FIX_SETTLE=false
MODEL_no_floor := NP=1 USE_STOP=true MAXEV=1 LONGSTOP=true FIX_FLOOR=false
MODEL_handover := USE_STOP=true HANDOVER=true MAXEV=1
MODEL_handover_enable := USE_ENABLE=true HANDOVER=true MAXEV=1
MODEL_no_hold := USE_STOP=true HANDOVER=true MAXEV=1 FIX_HOLD=false
MODEL_no_idle := USE_STOP=true HANDOVER=true MAXEV=1 FIX_IDLE=false

# one thread gives the shortest counterexample, the same on every run
THREADS_write_order := 1
THREADS_old_count := 1
THREADS_slipped_count := 1
THREADS_no_floor := 1
THREADS_no_hold := 1
THREADS_no_idle := 1

EXPECT_write_order := records of a slice are read out of time order
EXPECT_old_count := included inputs stay within the compare window
EXPECT_slipped_count := included inputs stay within the compare window
EXPECT_no_floor := a group restarted while the merge holds can form a record
EXPECT_no_hold := slice closes while an included input waiting for its come-back entry
EXPECT_no_idle := a group restarted while the merge holds can form a record

MODEL_PASS := order progress stop reset adc stop_all handover handover_enable
MODEL_FAIL := write_order old_count slipped_count no_floor no_hold no_idle
MODEL_OPEN :=

.PHONY: model model-open model-tools
.SECONDARY: $(foreach config,$(MODEL_PASS) $(MODEL_FAIL) $(MODEL_OPEN),$(MODEL_DIR)/$(config).m $(MODEL_DIR)/$(config).bin)
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_PASS)) $(addsuffix .fail,$(MODEL_FAIL)))
	@echo "model: all configurations gave the expected result"

model-open: $(addprefix $(MODEL_DIR)/,$(addsuffix .open,$(MODEL_OPEN)))
	@echo "model: $(words $(MODEL_OPEN)) open configurations, all hold"

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

$(MODEL_DIR)/%.m: $(MODEL_SRC) model/model.mk | model-tools
	@mkdir -p $(MODEL_DIR)
	@test -n "$(filter $*,$(MODEL_PASS) $(MODEL_FAIL) $(MODEL_OPEN))" || { echo "model: unknown configuration $*"; exit 1; }
	@cp $(MODEL_SRC) $@.tmp; \
	for setting in $(MODEL_$*); do \
		name=$${setting%%=*}; \
		value=$${setting#*=}; \
		grep -q "^  $$name: " $@.tmp || { echo "model: no constant $$name"; rm -f $@.tmp; exit 1; }; \
		sed -i "s/^  $$name: .*/  $$name: $$value;/" $@.tmp; \
	done; \
	mv $@.tmp $@

# unpacked states take more memory and cut the run time of order by about a quarter
$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(or $(THREADS_$*),$(MODEL_THREADS)) --deadlock-detection stuck --pack-state off $< -o $(MODEL_DIR)/$*.c > /dev/null
	$(MODEL_CC) -O2 -mcx16 -o $@ $(MODEL_DIR)/$*.c -lpthread

# the verifier exits 0 only when it finds no error
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@echo "model: $* must pass"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; rc=$$?; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | tail -1; \
	if [ $$rc -ne 0 ]; then grep -A2 "error trace for the error" $(MODEL_DIR)/$*.log; echo "model: $* failed (exit $$rc)"; exit 1; fi
	@touch $@

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	@echo "model: $* must fail with: $(EXPECT_$*)"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; rc=$$?; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | tail -1; \
	if [ $$rc -ne 1 ] || ! grep -q "$(EXPECT_$*)" $(MODEL_DIR)/$*.log; then echo "model: $* did not fail as expected (exit $$rc)"; exit 1; fi
	@touch $@

# an open hazard prints the failed property and its sequence of events
$(MODEL_DIR)/%.open: $(MODEL_DIR)/%.bin
	@echo "model: $* must pass (open hazard)"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; rc=$$?; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | tail -1; \
	if [ $$rc -ne 0 ]; then \
		grep -A2 "error trace for the error" $(MODEL_DIR)/$*.log | tail -1; \
		grep -E "^Rule " $(MODEL_DIR)/$*.log | sed -e 's/^Rule /  /' -e 's/ fired\.$$//'; \
		echo "model: $* failed (exit $$rc)"; exit 1; \
	fi
	@touch $@
