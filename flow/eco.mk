# timing and electrical eco on the routed partition, then its GDS and views from the eco database
.PHONY: eco-cfe_group
eco-cfe_group:
	$(SUBMAKE) LEVEL=cfe_group build/cfe_group/eco.gds build/cfe_group/eco_views.done

ifeq ($(LEVEL),cfe_group)
ECO := build/cfe_group

$(ECO)/eco.hash: $(ECO)/final.odb FORCE
	$(call stamp,$< $(COMMON_INPUTS) $(LIBS_SLOW) $(LIBS_FAST) flow/eco.tcl flow/eco.mk flow/report_stage.tcl)
$(ECO)/eco.odb: $(ECO)/eco.hash
	$(call run,eco,CORNERS="$(REPAIR_CORNERS)" INPUT=$(B)/final.odb OUTPUT=$@ $(OPENROAD) flow/eco.tcl)
	@grep -E "^(eco:|\[INFO DRT-0199\])" $(B)/eco.log || true
	@sed -n '/== after the eco, extracted/,/^tns min/p' $(B)/eco.log

# the eco's GDS beside the routed one, which stays as the route stage wrote it
$(ECO)/eco_gds.hash: $(ECO)/eco.odb FORCE
	$(call stamp,$(B)/eco.def $(MACRO_GDS) flow/gds.py flow/eco.mk)
$(ECO)/eco.gds: $(ECO)/eco_gds.hash
	$(call run,eco_gds,INPUT_DEF=$(B)/eco.def TOP_CELL=$(TOP) OUTPUT_GDS=$@ \
		LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" GDS_FILES="$(STDCELL_GDS) $(MACRO_GDS)" \
		QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py)
	@grep -E "^gds:" $(B)/eco_gds.log

# the partition's parasitics, timing views and abstract are written again from the eco database
$(ECO)/eco_views.hash: $(ECO)/eco.odb FORCE
	$(call stamp,$< $(COMMON_INPUTS) $(LIBS_SLOW) $(LIBS_TYP) $(LIBS_FAST) flow/views.tcl flow/spef.tcl)
$(ECO)/eco_views.done: $(ECO)/eco_views.hash
	$(call run,eco_spef,INPUT=$(B)/eco.odb $(OPENROAD) flow/spef.tcl)
	@for corner in $(VIEW_CORNERS); do \
		echo "$(LEVEL) eco view $$corner"; \
		CORNERS=$$corner INPUT=$(B)/eco.odb $(OPENROAD) flow/views.tcl > $(B)/eco_views_$$corner.log 2>&1 \
			|| { tail -30 $(B)/eco_views_$$corner.log; exit 1; }; \
	done
	@touch $@
endif
