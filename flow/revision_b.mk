# revision B
# Each X-b target runs target X in a make of its own with REVISION=b, so
# revision B is built in build/ucidmx-b beside revision A. Revision B reads
# revision A's synthesized netlist, which the synth prerequisite brings up to
# date here, and the inner make takes synth as made (-o synth).
REVISION_B_STAGES := scan floorplan pdn grid-check global_place stitch place check-floorplan cts global_route route_repair detail_route eco_repair eco eco_hold_repair eco_hold \
	finish stream images gds
REVISION_B_BUILD := build/ucidmx-b
REVISION_B_MAKE = $(MAKE) --no-print-directory REVISION=b -o synth

.PHONY: $(addsuffix -b,$(REVISION_B_STAGES)) signoff-b own-checks-b pin-compare

ifeq ($(REVISION),b)
# A synth run with REVISION=b would clean and rerun revision A's synthesis,
# because its record is kept per revision, so it is refused.
.PHONY: revision-b-synth
synth: revision-b-synth
revision-b-synth:
	@echo "synth: revision B has no synthesis of its own; use the -b targets, or add -o synth after make synth"
	@exit 1
else

$(addsuffix -b,$(REVISION_B_STAGES)): synth
	@$(REVISION_B_MAKE) $(@:-b=)

# sign-off
# Revision B is judged against revision A's final database, so both are
# built. p2-latency reads revision B's own report, and pin-compare joins the
# own checks. Revision B's RTL is revision A's, so reset-unknowns is not rerun.
signoff-b: gds gds-b
	@status=0; \
	signoff run signoff/ucidmx-b.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory own-checks-b || status=1; \
	exit $$status

own-checks-b:
	@failed=""; \
	for check in $(filter-out reset-unknowns p2-latency,$(OWN_CHECKS)); do \
		$(REVISION_B_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	python3 scripts/p2_latency.py build/signoff/ucidmx-b/report.json || failed="$$failed p2-latency"; \
	$(MAKE) --no-print-directory pin-compare PIN_COMPARE_A=$(BUILD_DIR)/6_final.odb \
		PIN_COMPARE_B=$(REVISION_B_BUILD)/6_final.odb || failed="$$failed pin-compare"; \
	if [ -n "$$failed" ]; then echo "own checks of revision B failed:$$failed"; exit 1; fi; \
	echo "own checks of revision B passed"

# pin comparison
# The floorplan stage places the pins, so its databases are compared by
# default. The own checks compare the final databases, whose table goes into
# the hand-off.
PIN_COMPARE_A ?= $(BUILD_DIR)/2_2_floorplan.odb
PIN_COMPARE_B ?= $(REVISION_B_BUILD)/2_2_floorplan.odb

pin-compare: floorplan floorplan-b
	python3 scripts/pin_compare.py $(PIN_COMPARE_A) $(PIN_COMPARE_B) \
		$(REVISION_B_BUILD)/pin_compare.csv
endif
