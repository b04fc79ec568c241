NUM_CORES := 4
REVISION ?= a
BUILD ?= build/ucidmx$(if $(filter b,$(REVISION)),-b)
RTL_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

export REVISION
export RTL_FILES
export NUM_CORES
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export MACRO_NAMES := fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64
export FLOW_DIR := $(CURDIR)/flow
export BUILD_DIR := $(CURDIR)/$(BUILD)

# revision B keeps revision A's netlist
SYNTH_DIR ?= $(CURDIR)/build/ucidmx/orfs
export SYNTH_NETLIST := $(SYNTH_DIR)/results/asap7/ucidmx/base/1_2_yosys.v
export SYNTH_RTLIL := $(SYNTH_DIR)/results/asap7/ucidmx/base/1_1_yosys_canonicalize.rtlil

STAGE := scripts/stage.sh
OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# list is given on the command line.
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(SYNTH_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

.PHONY: synth scan floorplan pdn grid-check global_place stitch place check-floorplan ci-flow

synth:
	@$(STAGE) synth $(SYNTH_NETLIST) flow/config.mk $(RTL_FILES) -- \
		sh -c '$(ORFS) clean_synth && $(ORFS) synth && cp $(SYNTH_NETLIST) $(BUILD_DIR)/1_synth.v'

scan: synth
	@$(STAGE) scan $(BUILD_DIR)/2_1_scan.odb flow/scan.tcl flow/corners.tcl $(SYNTH_NETLIST) $(SYNTH_RTLIL) -- \
		$(OPENROAD) flow/scan.tcl

floorplan: scan
	@$(STAGE) floorplan $(BUILD_DIR)/2_2_floorplan.odb flow/floorplan.tcl flow/settings.tcl $(BUILD_DIR)/2_1_scan.odb $(SYNTH_RTLIL) -- \
		$(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(BUILD_DIR)/2_3_pdn.odb flow/pdn.tcl flow/grid.tcl flow/settings.tcl $(BUILD_DIR)/2_2_floorplan.odb -- \
		$(OPENROAD) flow/pdn.tcl

# The grid's connectivity check takes about five minutes and leaves the
# database as it is, so it is a stage of its own, which make -j runs beside
# global placement. Stitching waits for it.
grid-check: pdn
	@$(STAGE) grid_check $(BUILD_DIR)/2_3_pdn.connected flow/grid_check.tcl $(BUILD_DIR)/2_3_pdn.odb -- \
		$(OPENROAD) flow/grid_check.tcl

global_place: pdn
	@$(STAGE) global_place $(BUILD_DIR)/3_1_global_place.odb flow/global_place.tcl flow/settings.tcl flow/corners.tcl constraints/flow.sdc \
		$(BUILD_DIR)/2_3_pdn.odb -- $(OPENROAD) flow/global_place.tcl

stitch: global_place grid-check
	@$(STAGE) stitch $(BUILD_DIR)/3_2_stitch.odb flow/stitch.tcl flow/settings.tcl flow/corners.tcl constraints/flow.sdc \
		$(BUILD_DIR)/3_1_global_place.odb -- $(OPENROAD) flow/stitch.tcl

place: stitch
	@$(STAGE) place $(BUILD_DIR)/3_3_place.odb flow/place.tcl flow/corners.tcl constraints/flow.sdc \
		$(BUILD_DIR)/3_2_stitch.odb -- $(OPENROAD) flow/place.tcl

check-floorplan: stitch
	@CHECKED_DB=$(BUILD_DIR)/3_2_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: check-floorplan
include flow/back.mk
include flow/revision_b.mk
include flow/handoff.mk
include flow/congestion.mk

# release sign-off
# Both revisions are built side by side after synthesis, their detailed and
# ECO routes taking turns (flow/back.mk). Each is then judged
# by the sign-off command and the project's own checks (revision B's include
# the pin comparison), and each gets its hand-off views, written and checked.
.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory -j 2 gds gds-b
	@status=0; \
	$(MAKE) --no-print-directory signoff-a || status=1; \
	$(MAKE) --no-print-directory signoff-b || status=1; \
	$(MAKE) --no-print-directory handoff-views || status=1; \
	$(MAKE) --no-print-directory REVISION=b -o synth handoff-views || status=1; \
	exit $$status

# continuous integration
# The model check and the function checks run beside the flow, and the
# floorplan check beside the early sign-off run, each with its own log. A part
# that fails or cannot run counts as failed. Synthesis is made before the
# flow's make -j, so that the flow scripts' own make is never given job slots.
.PHONY: ci ci-function ci-early model-check

model-check:
	python3 -m model.selftest
	python3 model/p1_sweep.py

ci-function:
	signoff run signoff/ucidmx.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function

# Seven jobs start the six timing sessions (two modes, three corners) and
# the placement survey at once; with four, the shift mode's FF and TT sessions
# waited a minute for slots. Each is single-threaded, at about 2.2 GB.
ci-early: stitch
	signoff run signoff/ucidmx.toml --early $(BUILD_DIR)/3_2_stitch.odb -j 7 --out build/signoff/ci-early

CI_PARTS := model-check ci-function ci-flow ci-early

ci:
	@rm -rf build/ci; mkdir -p build/ci; \
	part() { $(MAKE) --no-print-directory "$$@" > build/ci/$$1.log 2>&1; echo $$? > build/ci/$$1.status; }; \
	part model-check & part ci-function & \
	if $(MAKE) --no-print-directory synth && $(MAKE) --no-print-directory -j 2 stitch; then \
		part ci-flow -o stitch & part ci-early -o stitch & \
	fi; \
	wait; \
	passed=0; failed=0; \
	for name in $(CI_PARTS); do \
		echo "== $$name"; \
		cat build/ci/$$name.log 2>/dev/null || echo "$$name: not run, the flow stopped"; \
		if [ "$$(cat build/ci/$$name.status 2>/dev/null)" = 0 ]; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); echo "ci: $$name failed"; \
		fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
