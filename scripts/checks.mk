CHECKS_OUT ?= build/checks
PYTHON ?= python3
STA ?= sta -no_init -exit
OPENROAD_CHECK ?= openroad -no_init -exit

.PHONY: checks checks-netlists checks-signoff checks-negative four-state-sim four-state-sim-negative scan-shift-sim scan-shift-sim-negative \
	restart-sim restart-sim-negative reset-sim reset-sim-negative flat-timing flat-timing-dry flat-timing-negative \
	clock-skew clock-skew-dry clock-skew-negative ir-share ir-share-negative channel-width channel-width-negative \
	handoff-check handoff-check-negative spef-opens-negative top-via-notches-negative

checks: checks-netlists checks-signoff
# the checks of the flow's netlists and placement, and those that read the sign-off's reports and parasitics
checks-netlists: four-state-sim scan-shift-sim restart-sim reset-sim channel-width
checks-signoff: flat-timing clock-skew ir-share handoff-check
checks-negative: four-state-sim-negative scan-shift-sim-negative restart-sim-negative reset-sim-negative \
	flat-timing-negative clock-skew-negative ir-share-negative channel-width-negative handoff-check-negative \
	spef-opens-negative top-via-notches-negative

# runs a check on a bad input and passes only when it fails with the expected line
define expect_failure
	@mkdir -p $(CHECKS_OUT)
	@if $(1) > $(CHECKS_OUT)/$@.log 2>&1; then \
		cat $(CHECKS_OUT)/$@.log; echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep -E "$(2)" $(CHECKS_OUT)/$@.log || { cat $(CHECKS_OUT)/$@.log; echo "$@: failed for another reason"; exit 1; }
	@echo "$@: the bad input was caught"
endef

four-state-sim:
	$(PYTHON) scripts/four_state_sim.py cfe_group --rtl
	$(PYTHON) scripts/four_state_sim.py cfe_group
	$(PYTHON) scripts/four_state_sim.py noyon_cfe --rtl
	$(PYTHON) scripts/four_state_sim.py noyon_cfe --cycles 400

# a partition netlist whose hit_valid flop is never reset
four-state-sim-negative:
	$(call expect_failure,$(PYTHON) scripts/four_state_sim.py cfe_group --netlist tests/cases/four_state_unknown_valid.v \
		--cycles 50 --out $(CHECKS_OUT)/four_state_negative,^unknown hit_valid=x)

# Verilator, because Icarus does not finish the flat top within 50 minutes; the routed netlists
scan-shift-sim:
	$(PYTHON) scripts/scan_shift_sim.py cfe_group --simulator verilator --netlist build/cfe_group/final.v
	$(PYTHON) scripts/scan_shift_sim.py noyon_cfe --simulator verilator \
		--netlist build/noyon_cfe/final.v --netlist build/cfe_group/final.v

# a chain with one flop whose scan enable is tied low
scan-shift-sim-negative:
	$(call expect_failure,$(PYTHON) scripts/scan_shift_sim.py scan_case --netlist tests/cases/scan_chain_stuck.v \
		--simulator verilator --out $(CHECKS_OUT)/scan_shift_negative,^FAIL chain 1: .* 5 wrong)

# the bench's restart and reset runs on the rtl and on the routed netlists, the partition's inside the top, in
# Verilator for the same reason as the scan shift
GROUP_NETLIST = --netlist build/cfe_group/final.v
TOP_NETLISTS = --netlist build/noyon_cfe/final.v --netlist build/cfe_group/final.v
RESTART_OUT = --out $(CHECKS_OUT)/restart_sim

restart-sim reset-sim:
	@status=0; \
	kind=$(if $(filter restart-sim,$@),restart,resets); \
	$(PYTHON) scripts/restart_sim.py cfe_group $$kind $(RESTART_OUT) || status=1; \
	$(PYTHON) scripts/restart_sim.py cfe_group $$kind $(GROUP_NETLIST) $(RESTART_OUT) || status=1; \
	$(PYTHON) scripts/restart_sim.py noyon_cfe $$kind $(RESTART_OUT) || status=1; \
	$(PYTHON) scripts/restart_sim.py noyon_cfe $$kind $(TOP_NETLISTS) $(RESTART_OUT) || status=1; \
	exit $$status

# group 1 obeys the stop and restart commands of group 0
RESTART_MISS = ^FAIL test=restart,seed=2,stop_mask=1: .*other groups identical no

restart-sim-negative:
	$(call expect_failure,$(PYTHON) scripts/restart_sim.py noyon_cfe restart --patch tests/cases/restart_crossed_command.diff \
		--out $(CHECKS_OUT)/restart_negative,$(RESTART_MISS))

# a reset of group 0 also resets group 1
RESET_MISS = ^FAIL test=resets,seed=4: bench FAIL

reset-sim-negative:
	$(call expect_failure,$(PYTHON) scripts/restart_sim.py noyon_cfe resets --patch tests/cases/reset_crossed_group_reset.diff \
		--out $(CHECKS_OUT)/reset_negative,$(RESET_MISS))

# one corner per session
flat-timing:
	@status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			MODE=$$mode CORNER=$$corner $(STA) scripts/flat_timing.tcl || status=1; \
		done; \
	done; \
	exit $$status

flat-timing-dry:
	@status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			MODE=$$mode CORNER=$$corner STAGE=synth DRY_RUN=1 OUTPUT=$(CHECKS_OUT)/flat_timing/dry.$$mode.$$corner.txt \
				$(STA) scripts/flat_timing.tcl || status=1; \
		done; \
	done; \
	exit $$status

# extracted parasitics are required outside a dry run
flat-timing-negative:
	$(call expect_failure,STAGE=synth TOP_SPEF=tests/cases/absent.spef OUTPUT=$(CHECKS_OUT)/flat_timing/negative.txt \
		$(STA) scripts/flat_timing.tcl,^FAIL parasitics missing)

# registers that the top's ECO clocks early on purpose, from its level settings
USEFUL_SKEW := $(shell sed -n 's/^export ECO_EARLY_CLOCK = //p' flow/noyon_cfe.mk)
clock-skew:
	@status=0; \
	for mode in func shift; do \
		MODE=$$mode USEFUL_SKEW="$(USEFUL_SKEW)" $(STA) scripts/clock_skew.tcl || status=1; \
	done; \
	exit $$status

clock-skew-dry:
	STAGE=synth DRY_RUN=1 OUTPUT=$(CHECKS_OUT)/clock_skew/dry.func.txt $(STA) scripts/clock_skew.tcl

clock-skew-negative:
	$(call expect_failure,STAGE=synth TOP_SPEF=tests/cases/absent.spef OUTPUT=$(CHECKS_OUT)/clock_skew/negative.txt \
		$(STA) scripts/clock_skew.tcl,^FAIL parasitics missing)
	$(call expect_failure,STAGE=synth DRY_RUN=1 USEFUL_SKEW="no_such_register 1.0" \
		OUTPUT=$(CHECKS_OUT)/clock_skew/negative_useful.txt $(STA) scripts/clock_skew.tcl,^FAIL useful skew register)

ir-share:
	$(PYTHON) scripts/ir_share.py

# partition VDD at 2.4% and the sum at 3.1%
ir-share-negative:
	$(call expect_failure,$(PYTHON) scripts/ir_share.py --reports tests/cases/ir_share_over,^FAIL ir drop cfe_group VDD: 2.400)

channel-width:
	$(OPENROAD_CHECK) scripts/channel_width.tcl

# the floorplan with u_group1 moved 20 um east
channel-width-negative:
	@mkdir -p $(CHECKS_OUT)
	INPUT=build/noyon_cfe/floorplan.odb OUTPUT=$(CHECKS_OUT)/channel_moved.odb $(OPENROAD_CHECK) tests/cases/channel_width_moved.tcl \
		> $(CHECKS_OUT)/channel_moved.log 2>&1
	$(call expect_failure,DATABASE=$(CHECKS_OUT)/channel_moved.odb $(OPENROAD_CHECK) scripts/channel_width.tcl,^FAIL channel u_group0 to u_group1: 69.92)

# the top read back from the hand-off views alone, one mode a run, against the sign-off's figures
HANDOFF_REPORT ?= build/signoff/noyon_cfe/report.json
handoff-check:
	@status=0; \
	for mode in func shift; do \
		MODE=$$mode HANDOFF=$(HANDOFF) SIGNOFF_REPORT=$(HANDOFF_REPORT) $(OPENROAD_CHECK) scripts/handoff_readback.tcl || status=1; \
	done; \
	exit $$status

# the partition's slow timing view given as its fast one
handoff-check-negative:
	$(call expect_failure,MODE=func HANDOFF=$(HANDOFF) SIGNOFF_REPORT=$(HANDOFF_REPORT) VIEWS=tests/cases/handoff_slow_as_fast.tcl \
		$(OPENROAD_CHECK) scripts/handoff_readback.tcl,^FAIL func +fast +hold)

# the ECO's test for nets with an open extraction, on a clock leaf whose antenna diode hangs apart
spef-opens-negative:
	$(call expect_failure,{ $(PYTHON) flow/spef_opens.py tests/cases/spef_open_net.spef > $(CHECKS_OUT)/spef_opens.txt \
		&& test ! -s $(CHECKS_OUT)/spef_opens.txt; },^spef_opens: 1 pins unreached: antenna_a)

# two TopVia2 pads 2 um apart on one TopMetal1 wire; the net with 4 um between them is clear
top-via-notches-negative:
	$(call expect_failure,{ $(PYTHON) flow/top_via_notches.py $(TECH_LEF) tests/cases/top_via_notch.def > $(CHECKS_OUT)/top_via_notches.txt \
		&& cat $(CHECKS_OUT)/top_via_notches.txt && test ! -s $(CHECKS_OUT)/top_via_notches.txt; },^notch_a TopMetal1 9000 6000 -950 -950 950 2950$$)
