# hand-off views
# Every view is drawn from the final database. The sources are variables, so
# that early views can also be drawn from a database that is not yet routed:
# with HANDOFF_SPEF empty the parasitics are estimated from its global routes.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_DB ?= $(BUILD_DIR)/6_final.odb
HANDOFF_GDS ?= $(BUILD_DIR)/6_final.gds
HANDOFF_SPEF ?= $(BUILD_DIR)/6_final_slow.spef
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

export HANDOFF_DIR HANDOFF_DB HANDOFF_CORNERS

.PHONY: handoff handoff-views handoff-gds handoff-layout handoff-parasitics handoff-models handoff-sdc \
	check-handoff check-handoff-files check-handoff-lef check-handoff-arcs check-handoff-selftest

handoff: stream
	@$(MAKE) --no-print-directory handoff-views

handoff-views: handoff-gds handoff-layout handoff-parasitics handoff-models handoff-sdc
	@$(MAKE) --no-print-directory check-handoff

handoff-gds:
	@$(STAGE) handoff_gds $(HANDOFF_DIR)/ucidmx.gds $(HANDOFF_GDS) -- \
		sh -c 'mkdir -p $(HANDOFF_DIR) && cp $(HANDOFF_GDS) $(HANDOFF_DIR)/ucidmx.gds'

handoff-layout:
	@mkdir -p $(HANDOFF_DIR)
	@$(STAGE) handoff_layout $(HANDOFF_DIR)/ucidmx.lef scripts/handoff_layout.tcl $(HANDOFF_DB) -- \
		$(OPENROAD) scripts/handoff_layout.tcl

handoff-parasitics:
	@mkdir -p $(HANDOFF_DIR)
ifeq ($(HANDOFF_SPEF),)
	@$(STAGE) handoff_parasitics $(HANDOFF_DIR)/ucidmx_SS.spef scripts/handoff_parasitics.tcl $(HANDOFF_DB) -- \
		$(OPENROAD) scripts/handoff_parasitics.tcl
else
	@$(STAGE) handoff_parasitics $(HANDOFF_DIR)/ucidmx_SS.spef $(HANDOFF_SPEF) -- \
		sh -c 'for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/ucidmx_$$corner.spef || exit 1; done'
endif

# timing models
# The model's SDC is the functional one without set_driving_cell, because
# write_timing_model counts the clock port's driver into every arc.
$(HANDOFF_DIR)/work/model.sdc: constraints/func.sdc
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

handoff-models: $(addprefix handoff-model-,$(HANDOFF_CORNERS))

handoff-model-%: $(HANDOFF_DIR)/work/model.sdc handoff-parasitics
	@$(STAGE) handoff_model_$* $(HANDOFF_DIR)/ucidmx_$*.lib scripts/handoff_model.tcl $(HANDOFF_DIR)/work/model.sdc \
		$(HANDOFF_DB) $(HANDOFF_DIR)/ucidmx_$*.spef -- \
		env HANDOFF_CORNER=$* $(OPENROAD) scripts/handoff_model.tcl

# constraints
handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_MODES))

handoff-sdc-%: handoff-parasitics
	@$(STAGE) handoff_sdc_$* $(HANDOFF_DIR)/ucidmx_$*.sdc scripts/handoff_sdc.tcl constraints/$*.sdc \
		$(HANDOFF_DB) $(HANDOFF_DIR)/ucidmx_SS.spef -- \
		env HANDOFF_MODE=$* $(OPENROAD) scripts/handoff_sdc.tcl

# checks
check-handoff:
	@failed=""; \
	for check in check-handoff-files check-handoff-lef check-handoff-arcs; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off checks failed:$$failed"; exit 1; fi; \
	echo "hand-off checks passed"

check-handoff-files:
	scripts/check_handoff_files.sh $(HANDOFF_DIR)

check-handoff-lef:
	CHECKED_DB=$(HANDOFF_DB) CHECKED_LEF=$(HANDOFF_DIR)/ucidmx.lef $(OPENROAD) scripts/check_handoff_lef.tcl

check-handoff-arcs:
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		scripts/check_handoff_arcs.sh $$corner $(HANDOFF_DB) $(HANDOFF_DIR) || status=1; \
	done; \
	exit $$status

# Each hand-off check must fail on a bad copy of its view.
check-handoff-selftest:
	scripts/selftest_handoff_checks.sh $(HANDOFF_DB) $(HANDOFF_DIR) $(HANDOFF_DIR)/work/selftest
