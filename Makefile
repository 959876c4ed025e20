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
abstract-%:
	$(SUBMAKE) LEVEL=$* build/$*/$*.lef

.PHONY: ci-flow
ci-flow:
	$(SUBMAKE) LEVEL=cfe_group build/cfe_group/pdn.odb
	$(SUBMAKE) LEVEL=cfe_group ci-checks

ifneq ($(LEVEL),)
include flow/$(LEVEL).mk

B := build/$(LEVEL)
export BUILD_DIR := $(ROOT)/$(B)
export MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(KIT)/sg13g2_sram/lef/$(macro).lef) $(PARTITION_LEFS)
export MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) $(PARTITION_LIBS)
export SDC := $(firstword $(wildcard $(ROOT)/constraints/$(LEVEL).func.sdc) $(ROOT)/$(B)/private.sdc)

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
	$(call stamp,$< $(COMMON_INPUTS) flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl flow/report.tcl flow/image.py)
$(B)/place.odb: $(B)/place.hash
	$(call run,place,INPUT=$(B)/pdn.odb OUTPUT=$@ $(OPENROAD) flow/place.tcl)
	$(call run,image,INPUT_DEF=$(B)/place.def IMAGE=$(ROOT)/$(B)/place.png IMAGE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" QT_QPA_PLATFORM=offscreen klayout -zz -r flow/image.py)
	@sed -n '/== worst slack by clock/,/== worst paths/p' $(B)/place.log

$(B)/abstract.hash: $(B)/place.odb FORCE
	$(call stamp,$< $(COMMON_INPUTS) flow/abstract.tcl)
$(B)/$(LEVEL).lef: $(B)/abstract.hash
	$(call run,abstract,INPUT=$(B)/place.odb $(OPENROAD) flow/abstract.tcl)

.PHONY: ci-checks
ci-checks:
	$(call run,ci,INPUT=$(B)/pdn.odb $(OPENROAD) flow/ci.tcl)
	@grep -E "^ci:" $(B)/ci.log
endif

include ci.mk
include scripts/checks.mk
