SIGNOFF_OUT ?= build/signoff
# e.g. --record, to write the figures of a release run to runs/signoff.csv
SIGNOFF_ARGS ?=
# the partition's sign-off shares the machine with the top's layout (flow/noyon_cfe.mk, THREADS)
PARTITION_SIGNOFF_CORES ?= 4
# the top's sign-off shares the machine with the partition's sign-off and the netlist checks
TOP_SIGNOFF_CORES ?= 9

.PHONY: signoff signoff-cfe_group signoff-noyon_cfe

# every level from its RTL to GDS and views, then the sign-off of each level and the own checks;
# each step runs, every own check too (-k), and the target fails when any of them failed. The
# partition's sign-off runs beside the top's layout, which reads only the partition's views, and
# beside the top's sign-off, and the checks of the flow's netlists run beside the top's sign-off;
# the output of each side job is printed once it has ended. The checks that read the sign-off's
# reports and parasitics come last.
signoff:
	@failed=0; \
	if $(MAKE) --no-print-directory handoff-cfe_group; then echo "signoff: handoff-cfe_group passed"; \
	else failed=$$((failed + 1)); echo "signoff: handoff-cfe_group FAILED"; fi; \
	mkdir -p build; \
	$(MAKE) --no-print-directory signoff-cfe_group > build/signoff-cfe_group.log 2>&1 & partition=$$!; \
	if $(MAKE) --no-print-directory handoff; then echo "signoff: handoff passed"; \
	else failed=$$((failed + 1)); echo "signoff: handoff FAILED"; fi; \
	$(MAKE) --no-print-directory -k checks-netlists > build/checks-netlists.log 2>&1 & netlists=$$!; \
	if $(MAKE) --no-print-directory signoff-noyon_cfe; then echo "signoff: signoff-noyon_cfe passed"; \
	else failed=$$((failed + 1)); echo "signoff: signoff-noyon_cfe FAILED"; fi; \
	if wait $$partition; then cat build/signoff-cfe_group.log; echo "signoff: signoff-cfe_group passed"; \
	else cat build/signoff-cfe_group.log; failed=$$((failed + 1)); echo "signoff: signoff-cfe_group FAILED"; fi; \
	if wait $$netlists; then cat build/checks-netlists.log; echo "signoff: checks-netlists passed"; \
	else cat build/checks-netlists.log; failed=$$((failed + 1)); echo "signoff: checks-netlists FAILED"; fi; \
	if $(MAKE) --no-print-directory -k checks-signoff; then echo "signoff: checks-signoff passed"; \
	else failed=$$((failed + 1)); echo "signoff: checks-signoff FAILED"; fi; \
	test $$failed -eq 0

signoff-cfe_group:
	signoff run $(SIGNOFF_ARGS) -j $(PARTITION_SIGNOFF_CORES) signoff/cfe_group.toml --out $(SIGNOFF_OUT)/cfe_group

signoff-noyon_cfe:
	signoff run $(SIGNOFF_ARGS) -j $(TOP_SIGNOFF_CORES) signoff/noyon_cfe.toml --out $(SIGNOFF_OUT)/noyon_cfe

# layout pictures of both levels from their GDS, for the README and runs/
LAYER_PROPS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: pictures
pictures:
	INPUT_GDS=build/cfe_group/final.gds LAYER_PROPS=$(LAYER_PROPS) IMAGE=runs/cfe_group_layout.png WIDTH=300 HEIGHT=600 \
		QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds_image.py
	INPUT_GDS=build/noyon_cfe/final.gds LAYER_PROPS=$(LAYER_PROPS) IMAGE=runs/noyon_cfe_layout.png WIDTH=900 HEIGHT=620 \
		QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds_image.py
