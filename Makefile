ROOT := $(CURDIR)
export FLOW_DIR := $(ROOT)/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export STDCELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2
export ABC_SCRIPT := $(FLOW_DIR)/abc.script
RTL_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export SYNTH_MACRO_LIBS := $(foreach macro,$(RTL_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export TMPDIR := /tmp

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
SUBMAKE = $(MAKE) --no-print-directory

.PHONY: FORCE
FORCE:

# flow targets by level
synth-%:
	$(SUBMAKE) LEVEL=$* build/$*/synth.v
floorplan-%:
	$(SUBMAKE) LEVEL=$* build/$*/floorplan.odb
pdn-%:
	$(SUBMAKE) LEVEL=$* build/$*/pdn.odb
place-%:
	$(SUBMAKE) LEVEL=$* build/$*/place.odb
cts-%:
	$(SUBMAKE) LEVEL=$* build/$*/cts.odb
route-%:
	$(SUBMAKE) LEVEL=$* build/$*/route.odb
eco-%:
	$(SUBMAKE) LEVEL=$* build/$*/final.odb
gds-%:
	$(SUBMAKE) LEVEL=$* build/$*/final.gds
views-%:
	$(SUBMAKE) LEVEL=$* views
abstract-%:
	$(SUBMAKE) LEVEL=$* build/$*/$*.lef
ir-%:
	$(SUBMAKE) LEVEL=$* ir

# both levels to GDS with their views, collected for chip integration
HANDOFF := build/handoff
.PHONY: handoff handoff-cfe_group handoff-collect
handoff: handoff-cfe_group
	$(SUBMAKE) LEVEL=noyon_cfe views build/noyon_cfe/final.gds
	$(SUBMAKE) handoff-collect

# the partition alone, whose views the top reads
handoff-cfe_group:
	$(SUBMAKE) LEVEL=cfe_group views build/cfe_group/final.gds

# the views as built, and one SDC for each mode, resolved on the routed clock tree so that it stands alone
handoff-collect:
	@mkdir -p $(HANDOFF)
	@for level in cfe_group noyon_cfe; do \
		mkdir -p $(HANDOFF)/$$level; \
		cp build/$$level/final.gds build/$$level/final.v build/$$level/final.def $(HANDOFF)/$$level/; \
		cp build/$$level/$$level*.lib build/$$level/$$level.lef build/$$level/slow.spef build/$$level/typ.spef \
			build/$$level/fast.spef $(HANDOFF)/$$level/ 2>/dev/null || true; \
		for mode in func shift; do \
			echo "handoff: $$level.$$mode.sdc"; \
			LEVEL=$$level MODE=$$mode OUTPUT=$(HANDOFF)/$$level/$$level.$$mode.sdc $(OPENROAD) scripts/handoff_sdc.tcl \
				> build/$$level/handoff_$$mode.log 2>&1 || { tail -20 build/$$level/handoff_$$mode.log; exit 1; }; \
		done; \
	done
	@for file in cfe_group/final.gds cfe_group/cfe_group.lef cfe_group/cfe_group_slow.lib cfe_group/cfe_group_typ.lib \
		cfe_group/cfe_group_fast.lib cfe_group/final.v cfe_group/slow.spef cfe_group/typ.spef cfe_group/fast.spef \
		cfe_group/cfe_group.func.sdc cfe_group/cfe_group.shift.sdc noyon_cfe/final.gds noyon_cfe/final.v \
		noyon_cfe/slow.spef noyon_cfe/typ.spef noyon_cfe/fast.spef noyon_cfe/noyon_cfe.func.sdc noyon_cfe/noyon_cfe.shift.sdc; do \
		test -s $(HANDOFF)/$$file || { echo "handoff: $$file missing"; exit 1; }; \
	done
	@ls -l $(HANDOFF)/*

.PHONY: ci-flow
ci-flow:
	$(SUBMAKE) LEVEL=cfe_group build/cfe_group/place.odb
	$(SUBMAKE) LEVEL=cfe_group ci-checks

ifneq ($(LEVEL),)
include flow/$(LEVEL).mk

B := build/$(LEVEL)
export BUILD_DIR := $(ROOT)/$(B)
export MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(KIT)/sg13g2_sram/lef/$(macro).lef) $(PARTITION_LEFS)
export MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) $(PARTITION_LIBS)
export SDC := $(firstword $(wildcard $(ROOT)/constraints/$(LEVEL).func.sdc) $(ROOT)/$(B)/private.sdc)

# corners for the clock tree, repair and views; the kit's SRAM fast views are at -55 C
LIB_DIR := $(KIT)/sg13g2_stdcell/lib
SRAM_LIB_DIR := $(KIT)/sg13g2_sram/lib
export LIBS_SLOW := $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACRO_NAMES),$(SRAM_LIB_DIR)/$(macro)_slow_1p08V_125C.lib) $(PARTITION_LIBS)
export LIBS_FAST := $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACRO_NAMES),$(SRAM_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib) $(PARTITION_LIBS:_slow.lib=_fast.lib)
export LIBS_TYP := $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACRO_NAMES),$(SRAM_LIB_DIR)/$(macro)_typ_1p20V_25C.lib) $(PARTITION_LIBS:_slow.lib=_typ.lib)
export RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
export LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
STDCELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACRO_NAMES),$(KIT)/sg13g2_sram/gds/$(macro).gds) $(PARTITION_GDS)
REPAIR_CORNERS := slow fast

# a stage reruns when the content of its inputs changes; each stamp is rewritten only then
define stamp
	@mkdir -p $(B)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# runs a tool with its log, and records the stage's wall time
define run
	@echo "$(LEVEL) $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(B)/$(1).log 2>&1 || { tail -40 $(B)/$(1).log; echo "$(LEVEL) $(1) failed, see $(B)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(B)/times.txt
endef

COMMON_INPUTS := flow/$(LEVEL).mk flow/load.tcl flow/load_rc.tcl flow/strict_sdc.tcl $(SDC)

$(B)/synth.hash: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/$(LEVEL).mk)
$(B)/synth.v: $(B)/synth.hash
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)
	@grep -E "^(cells|buffers) " $(B)/synth.log

$(B)/floorplan.hash: $(B)/synth.v $(PARTITION_LEFS) FORCE
	$(call stamp,$< $(PARTITION_LEFS) $(COMMON_INPUTS) flow/floorplan.tcl flow/pins.tcl $(FLOORPLAN_PLAN))
$(B)/floorplan.odb: $(B)/floorplan.hash
	$(call run,floorplan,INPUT=$(B)/synth.v OUTPUT=$@ $(OPENROAD) flow/floorplan.tcl)
	@grep -E "^(cells|scan|standard-cell|core|starting|.*: R|.*: M)" $(B)/floorplan.log

$(B)/pdn.hash: $(B)/floorplan.odb FORCE
	$(call stamp,$< $(COMMON_INPUTS) flow/pdn.tcl $(PDN_PLAN))
$(B)/pdn.odb: $(B)/pdn.hash
	$(call run,pdn,INPUT=$(B)/floorplan.odb OUTPUT=$@ $(OPENROAD) flow/pdn.tcl)

$(B)/place.hash: $(B)/pdn.odb FORCE
	$(call stamp,$< $(COMMON_INPUTS) flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/sink_clusters.tcl flow/macro_edges.tcl flow/buffer_chains.tcl flow/report.tcl flow/image.py)
$(B)/place.odb: $(B)/place.hash
	$(call run,place,INPUT=$(B)/pdn.odb OUTPUT=$@ $(OPENROAD) flow/place.tcl)
	$(call run,image,INPUT_DEF=$(B)/place.def IMAGE=$(ROOT)/$(B)/place.png IMAGE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" QT_QPA_PLATFORM=offscreen klayout -zz -r flow/image.py)
	@sed -n '/== worst slack by clock/,/== worst paths/p' $(B)/place.log

$(B)/cts.hash: $(B)/place.odb $(PARTITION_LIBS) FORCE
	$(call stamp,$< $(LIBS_FAST) $(COMMON_INPUTS) flow/cts.tcl flow/clock_twins.tcl flow/partition_clocks.tcl flow/macro_edges.tcl flow/buffer_chains.tcl flow/report_stage.tcl)
$(B)/cts.odb: $(B)/cts.hash
	$(call run,cts,CORNERS="$(REPAIR_CORNERS)" INPUT=$(B)/place.odb OUTPUT=$@ $(OPENROAD) flow/cts.tcl)
	@sed -n '/== slack by corner/,/^tns min/p;/== clock arrival/,/^$$/p' $(B)/cts.log

ROUTE_SCRIPTS := flow/corner_parasitics.tcl flow/route_layers.tcl flow/spanning_nets.tcl flow/detail_route.tcl flow/report_stage.tcl
$(B)/route.hash: $(B)/cts.odb FORCE
	$(call stamp,$< $(COMMON_INPUTS) flow/route.tcl $(ROUTE_SCRIPTS))
$(B)/route.odb: $(B)/route.hash
	$(call run,route,CORNERS="$(REPAIR_CORNERS)" INPUT=$(B)/cts.odb OUTPUT=$@ $(OPENROAD) flow/route.tcl)
	@grep -E "^(route:|overflow|\[INFO DRT-0199\])" $(B)/route.log || true

# the ECO repairs the routed database on its extraction, in sessions: the extraction, hold and
# removal in scan shift, the functional repairs, and the router on the changed nets. A pin without
# an access point stops the router (DRT-1231): the next round takes the wires off its net too. A net
# whose extraction leaves a pin unreached from its driver is routed again, in the first round when
# the routed database has it, else in the next.
ECO_SCRIPTS := flow/eco_extract.tcl flow/eco_shift.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl flow/spef_opens.py flow/spef_drop_nets.py
ECO_ROUNDS := 4
# the sign-off judges slew and load at the typical corner too, where a slice buffer's data input
# missed its limit in noyon_cfe_signoff_5, so the ECO's repairs see all three corners
ECO_CORNERS := slow typ fast
ifeq ($(ECO),1)
include flow/eco.mk
$(B)/eco.hash: $(B)/route.odb FORCE
	$(call stamp,$< $(COMMON_INPUTS) $(ECO_SCRIPTS) flow/eco.mk $(ROOT)/constraints/$(LEVEL).shift.sdc $(ROUTE_SCRIPTS))
$(B)/eco_routed.odb: $(B)/eco.hash
	$(call run,eco_extract,INPUT=$(B)/route.odb $(OPENROAD) flow/eco_extract.tcl)
	python3 flow/spef_opens.py $(B)/eco_start_slow.spef > $(B)/eco_open_nets.txt
	$(call run,eco_shift,CORNERS="$(ECO_CORNERS)" SDC=$(ROOT)/constraints/$(LEVEL).shift.sdc INPUT=$(B)/route.odb \
		OUTPUT=$(B)/eco_shift.odb $(OPENROAD) flow/eco_shift.tcl)
	@grep -E "^(eco:|== shift)" $(B)/eco_shift.log || true
	$(call run,eco,CORNERS="$(ECO_CORNERS)" INPUT=$(B)/eco_shift.odb OUTPUT=$(B)/eco_placed.odb $(OPENROAD) flow/eco.tcl)
	@grep -E "^(eco:|worst slack)" $(B)/eco.log || true
	@rm -f $(B)/eco_access_pins.txt $(B)/eco_route_*.log $@
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
		echo "$(LEVEL) eco_route round $$round"; \
		start=$$(date +%s); \
		CORNERS="$(ECO_CORNERS)" ANTENNA_BEFORE_ROUTE=0 INPUT=$(B)/eco_placed.odb OUTPUT=$@ $(OPENROAD) flow/eco_route.tcl \
			> $(B)/eco_route_$$round.log 2>&1; \
		status=$$?; \
		echo "eco_route_$$round $$(( $$(date +%s) - start )) s" >> $(B)/times.txt; \
		if test $$status -eq 0; then \
			python3 flow/spef_opens.py $(B)/eco_end_slow.spef > $(B)/eco_open_after.txt || exit 1; \
			test -s $(B)/eco_open_after.txt || break; \
			cat $(B)/eco_open_after.txt >> $(B)/eco_open_nets.txt; \
			rm -f $@; \
			continue; \
		fi; \
		rm -f $@; \
		pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(B)/eco_route_$$round.log); \
		test -n "$$pins" || { tail -30 $(B)/eco_route_$$round.log; echo "$(LEVEL) eco_route failed, see $(B)/eco_route_$$round.log"; exit 1; }; \
		echo "$$pins" | tee -a $(B)/eco_access_pins.txt; \
	done; \
	test -s $@ || { echo "$(LEVEL) eco_route: pins without access or nets with open extraction after $(ECO_ROUNDS) rounds"; exit 1; }
	@grep -hE "^(eco:|\[INFO DRT-0199\])" $(B)/eco_route_*.log | tail -20 || true
# the last repairs on the routed ECO database, on the extraction of the ECO's router session: the
# setup, hold and load misses that the ECO's Steiner estimates did not show (flow/eco_fix.tcl), and
# the router on the nets that they change (flow/eco_fix_route.tcl)
ECO_FIX_SCRIPTS := flow/eco_fix.tcl flow/eco_fix_route.tcl
include flow/eco_fix.mk
$(B)/eco_fix.hash: $(B)/eco_routed.odb FORCE
	$(call stamp,$< $(B)/eco_end_slow.spef $(B)/eco_end_typ.spef $(B)/eco_end_fast.spef $(COMMON_INPUTS) \
		$(ECO_SCRIPTS) $(ECO_FIX_SCRIPTS) flow/eco.mk flow/eco_fix.mk $(ROUTE_SCRIPTS))
$(B)/eco_fixed.odb: $(B)/eco_fix.hash
	$(call run,eco_fix,CORNERS="$(ECO_CORNERS)" INPUT=$(B)/eco_routed.odb OUTPUT=$(B)/eco_fix_placed.odb $(OPENROAD) flow/eco_fix.tcl)
	@grep -E "^(eco:|== |worst slack)" $(B)/eco_fix.log || true
	$(call run,eco_fix_route,CORNERS="$(ECO_CORNERS)" ANTENNA_BEFORE_ROUTE=0 INPUT=$(B)/eco_fix_placed.odb OUTPUT=$@ \
		$(OPENROAD) flow/eco_fix_route.tcl)
	python3 flow/spef_opens.py $(B)/eco_fix_end_slow.spef > $(B)/eco_fix_open_nets.txt
	@test ! -s $(B)/eco_fix_open_nets.txt || { cat $(B)/eco_fix_open_nets.txt; echo "$(LEVEL) eco_fix: nets with open extraction"; rm -f $@; exit 1; }
	@grep -E "^(eco_fix:|\[INFO DRT-0199\])" $(B)/eco_fix_route.log | tail -5 || true
# notches between top-metal via pads of one net, which the router's check passes, filled on the routed database
$(B)/notches.hash: $(B)/eco_fixed.odb FORCE
	$(call stamp,$< $(TECH_LEF) flow/top_via_notches.py flow/eco_notches.tcl)
$(B)/final.odb: $(B)/notches.hash
	python3 flow/top_via_notches.py $(TECH_LEF) $(B)/eco_fixed.def > $(B)/eco_notches.txt
	$(call run,eco_notches,NOTCHES=$(B)/eco_notches.txt INPUT=$(B)/eco_fixed.odb OUTPUT=$@ $(OPENROAD) flow/eco_notches.tcl)
	@grep -E "^eco_notches:" $(B)/eco_notches.log
	python3 flow/top_via_notches.py $(TECH_LEF) $(B)/final.def > $(B)/eco_notches_after.txt
	@test ! -s $(B)/eco_notches_after.txt || { cat $(B)/eco_notches_after.txt; echo "$(LEVEL): notches left after eco_notches"; rm -f $@; exit 1; }
else
$(B)/final.odb: $(B)/route.odb
	cp $(B)/route.def $(B)/final.def
	cp $(B)/route.v $(B)/final.v
	cp $< $@
endif

$(B)/gds.hash: $(B)/final.odb $(PARTITION_GDS) FORCE
	$(call stamp,$(B)/final.def $(PARTITION_GDS) $(PARTITION_LEFS) flow/gds.py flow/route_image.py flow/$(LEVEL).mk)
$(B)/final.gds: $(B)/gds.hash
	$(call run,gds,INPUT_DEF=$(B)/final.def TOP_CELL=$(TOP) OUTPUT_GDS=$@ \
		LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" GDS_FILES="$(STDCELL_GDS) $(MACRO_GDS)" \
		QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py)
	@grep -E "^gds:" $(B)/gds.log
	$(call run,route_image,INPUT_DEF=$(B)/final.def IMAGE=$(ROOT)/$(B)/route.png \
		IMAGE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" QT_QPA_PLATFORM=offscreen klayout -zz -r flow/route_image.py)
	@cp $(B)/route.png runs/$(LEVEL)_route.png
	@test $$(stat -c %s runs/$(LEVEL)_route.png) -lt 300000 || { echo "runs/$(LEVEL)_route.png is over 300 kB"; exit 1; }

# views: the abstract from the routed database, a timing model and parasitics per corner, each in its own session
VIEW_CORNERS := slow typ fast
$(B)/views.hash: $(B)/final.odb FORCE
	$(call stamp,$< $(COMMON_INPUTS) $(LIBS_SLOW) $(LIBS_TYP) $(LIBS_FAST) flow/views.tcl flow/spef.tcl flow/corner_parasitics.tcl)
$(B)/views.done: $(B)/views.hash
	$(call run,spef,INPUT=$(B)/final.odb $(OPENROAD) flow/spef.tcl)
	@for corner in $(VIEW_CORNERS); do \
		echo "$(LEVEL) view $$corner"; \
		CORNERS=$$corner INPUT=$(B)/final.odb $(OPENROAD) flow/views.tcl > $(B)/views_$$corner.log 2>&1 \
			|| { tail -30 $(B)/views_$$corner.log; exit 1; }; \
	done
	@touch $@
.PHONY: views
views: $(B)/views.done

# static drop, a vectorless estimate at the typical corner
.PHONY: ir
ir: $(B)/views.done
	$(call run,ir,INPUT=$(B)/final.odb $(OPENROAD) flow/ir.tcl)
	@grep -E "Worstcase voltage|Average IR drop|Worstcase IR drop|Percentage drop|^Total" $(B)/ir.log

$(B)/$(LEVEL).lef: $(B)/views.done

.PHONY: ci-checks
ci-checks:
	$(call run,ci,INPUT=$(B)/pdn.odb $(OPENROAD) flow/ci.tcl)
	@grep -E "^ci:" $(B)/ci.log
endif

include ci.mk
include scripts/checks.mk
include model/model.mk
include signoff.mk
