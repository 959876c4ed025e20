SIGNOFF_RUN ?= signoff run
CI_OUT ?= build/ci
CI_GROUP_FLOORPLAN ?= build/cfe_group/floorplan.odb
CI_GROUP_PLACED ?= build/cfe_group/place.odb
CI_TOP_NETLIST ?= build/noyon_cfe/synth.v
FLOORPLAN_CHECK = FLOORPLAN_DB=$(CI_GROUP_FLOORPLAN) PLACED_DB=$(CI_GROUP_PLACED) openroad -no_init -exit scripts/check_floorplan.tcl

.PHONY: ci ci-function ci-function-group ci-function-top ci-coverage-top ci-mutants-top ci-layout ci-early check-floorplan check-floorplan-negative

# independent lanes run side by side: each level's function checks, split at the top because its
# bench, coverage and mutant runs each take ten to twenty minutes, and the partition's layout checks
CI_LANES = ci-function-group ci-function-top ci-coverage-top ci-mutants-top ci-layout
CI_LAYOUT_STEPS = ci-flow ci-early check-floorplan check-floorplan-negative

ci:
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	for lane in $(CI_LANES); do \
		( $(MAKE) --no-print-directory $$lane > $(CI_OUT)/$$lane.log 2>&1; echo $$? > $(CI_OUT)/$$lane.status ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for lane in $(CI_LANES); do \
		echo "== $$lane"; tail -25 $(CI_OUT)/$$lane.log; \
		if [ "$$(cat $(CI_OUT)/$$lane.status)" = 0 ]; then \
			passed=$$((passed + 1)); echo "ci: $$lane passed"; \
		else \
			failed=$$((failed + 1)); echo "ci: $$lane FAILED"; \
		fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: ci-function-group ci-function-top ci-coverage-top ci-mutants-top

ci-function-group:
	$(SIGNOFF_RUN) signoff/cfe_group.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/cfe_group.function

ci-function-top:
	$(SIGNOFF_RUN) signoff/noyon_cfe.toml --only lock,design,bench --out $(CI_OUT)/noyon_cfe.function

ci-coverage-top:
	$(SIGNOFF_RUN) signoff/noyon_cfe.toml --only coverage --out $(CI_OUT)/noyon_cfe.coverage

ci-mutants-top:
	$(SIGNOFF_RUN) signoff/noyon_cfe.toml --only mutants --out $(CI_OUT)/noyon_cfe.mutants

# every layout step runs, and the placed database's checks fail on their own when the flow stopped early
ci-layout:
	@passed=0; failed=0; \
	for step in $(CI_LAYOUT_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "ci-layout: $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "ci-layout: $$step FAILED"; \
		fi; \
	done; \
	test $$failed -eq 0

# the partition on its placed database, the top on its netlist
ci-early:
	$(SIGNOFF_RUN) signoff/cfe_group.toml --early $(CI_GROUP_PLACED) --out $(CI_OUT)/cfe_group.early
	$(MAKE) --no-print-directory synth-noyon_cfe
	$(SIGNOFF_RUN) signoff/noyon_cfe.toml --early $(CI_TOP_NETLIST) --out $(CI_OUT)/noyon_cfe.early

check-floorplan:
	SETTINGS=flow/cfe_group.mk $(FLOORPLAN_CHECK)

# the check must fail on settings that route the partition on TopMetal1
check-floorplan-negative:
	@mkdir -p $(CI_OUT)
	@if SETTINGS="flow/cfe_group.mk tests/cases/floorplan_wrong_layer.mk" $(FLOORPLAN_CHECK) \
		> $(CI_OUT)/floorplan_negative.log 2>&1; then \
		cat $(CI_OUT)/floorplan_negative.log; echo "check-floorplan-negative: the check passed a wrong layer"; exit 1; \
	fi
	@grep -E "^FAIL routing-layers .*MAX_ROUTING_LAYER is TopMetal1" $(CI_OUT)/floorplan_negative.log \
		|| { cat $(CI_OUT)/floorplan_negative.log; echo "check-floorplan-negative: failed for another reason"; exit 1; }
	@echo "check-floorplan-negative: the wrong layer was caught"
