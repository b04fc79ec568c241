KLAYOUT := klayout
FINAL_CORNERS := SS TT FF

# Routing knobs (see flow/global_route.tcl and flow/detail_route.tcl). They
# stand on the stages' command lines, so a change of value reruns the stage.
# The defaults stop at overflow or at a routing violation; a first pass to
# GDS of an unclean design sets ROUTE_DIRTY = 1 and bounds the passes.
ROUTE_DIRTY ?= 0
# Repair on global-route parasitics is left to the ECO stage on extracted
# parasitics: on grt-p4-td the router stopped inside repair_design with
# GRT-0183 (heap underflow in 3D maze routing on an ordinary three-pin net).
ROUTE_REPAIR ?= 0
GRT_CONGESTION_ITERATIONS ?= 50
# The router keeps the worst tenth of the nets by slack off its detours and
# puts them on low-resistance layers: on pass-4's tree this took setup on
# global-route parasitics from -695.3 ps to -62.0 ps (A) and from -565.4 ps
# to -39.7 ps (B), with no overflow (grt-p4-td, grt-p4b-td).
GRT_CRITICAL_NETS ?= 10
GRT_RESISTANCE_AWARE ?= 1
DRT_END_ITERATION ?= 64

# Detailed route is most of a pass (3.6 h at 8 threads for route-a4) and
# takes its own thread count, pinned like NUM_CORES, so that it repeats
# exactly. It is on the stage's command line: a change reruns the stage.
# Two routes side by side do not fit the machine's 47 GB: on pass-4 each
# took about 22 GB in its first pass, and the kernel killed revision B's. The
# routes of both revisions, and their ECO routes, therefore take turns on a
# lock, with 14 of the 15 cores each.
DRT_CORES := 14
ROUTE_LOCK := flock $(CURDIR)/build/.route.lock
# The sign-off's checks run side by side on this many cores. At 8 the
# decks (about 19 GB) and the timing (about 17 GB) fit the machine's 47 GB.
SIGNOFF_CORES := 8

.PHONY: cts-tree cts global_route route_repair detail_route eco_repair eco eco_hold_repair eco_hold finish stream images gds signoff-a own-checks \
	scan-shift reset-unknowns slvt-share leaf-loop p2-latency clock-arrival own-checks-selftest

# clock tree
# The tree and its repair run in sessions of their own, so a repair that
# stops or is retuned starts again from 4_1_tree.odb. The setup repair's
# bound stands on the repair's command line, so a change of value reruns the
# repair alone. Past the bound the setup repair gives each endpoint left one
# pass. On cts-p6's tree a bound of 600 ended it after 1,564 iterations in
# 9.9 minutes, with TNS -1,782.9 ps at SS after hold repair (cts-p7a), and
# without a bound it took 2,972 iterations and about 42 minutes for
# -816.2 ps (cts-p7b). Setup is repaired again by the ECO stage.
CTS_SETUP_ITERATIONS ?= 600

cts-tree: place
	@$(STAGE) cts_tree $(BUILD_DIR)/4_1_tree.odb flow/cts.tcl flow/clock_report.tcl flow/settings.tcl flow/corners.tcl \
		constraints/flow.sdc $(BUILD_DIR)/3_3_place.odb -- env CTS_STEP=tree $(OPENROAD) flow/cts.tcl

cts: cts-tree
	@$(STAGE) cts $(BUILD_DIR)/4_cts.odb flow/cts.tcl flow/clock_report.tcl flow/settings.tcl flow/corners.tcl constraints/flow.sdc \
		$(BUILD_DIR)/4_1_tree.odb -- env CTS_STEP=repair CTS_SETUP_ITERATIONS=$(CTS_SETUP_ITERATIONS) $(OPENROAD) flow/cts.tcl

global_route: cts
	@$(STAGE) global_route $(BUILD_DIR)/5_1_global_route.odb flow/global_route.tcl flow/clock_report.tcl flow/settings.tcl flow/corners.tcl \
		constraints/flow.sdc $(BUILD_DIR)/4_cts.odb -- \
		env GRT_CONGESTION_ITERATIONS=$(GRT_CONGESTION_ITERATIONS) ROUTE_REPAIR=$(ROUTE_REPAIR) ROUTE_DIRTY=$(ROUTE_DIRTY) \
		GRT_CRITICAL_NETS=$(GRT_CRITICAL_NETS) GRT_RESISTANCE_AWARE=$(GRT_RESISTANCE_AWARE) \
		$(OPENROAD) flow/global_route.tcl

# repair on global-route parasitics
# A session of its own on the routed guides, so that a change to the repairs
# does not rerun the hour-long global route (flow/route_repair.tcl). The
# setup repair is bounded like the clock tree's.
ROUTE_SETUP_ITERATIONS ?= 600

route_repair: global_route
	@$(STAGE) route_repair $(BUILD_DIR)/5_1_route_repair.odb flow/route_repair.tcl flow/global_route.tcl flow/settings.tcl \
		flow/corners.tcl constraints/flow.sdc $(BUILD_DIR)/5_1_global_route.odb -- \
		env ROUTE_SETUP_ITERATIONS=$(ROUTE_SETUP_ITERATIONS) $(OPENROAD) flow/route_repair.tcl

detail_route: route_repair
	@$(STAGE) detail_route $(BUILD_DIR)/5_2_route.odb flow/detail_route.tcl flow/settings.tcl \
		$(BUILD_DIR)/5_1_route_repair.odb -- \
		env DRT_END_ITERATION=$(DRT_END_ITERATION) ROUTE_DIRTY=$(ROUTE_DIRTY) \
		$(ROUTE_LOCK) openroad -threads $(DRT_CORES) -no_init -exit flow/detail_route.tcl

# ECO on the routed database: repairs on extracted parasitics and an
# incremental route of the touched nets (flow/eco.tcl), in two sessions: the
# repairs with the timer, then the route alone, which on route-pass5 did not
# fit in 47 GB beside the timer (eco-p5-2). ECO_ROUNDS = 0 passes the routed
# database through both. The route takes the router's threads and lock.
ECO_ROUNDS ?= 1
ECO_SETUP_ITERATIONS ?= 600
# The Vt mode is the default: its swaps, applied by odb in the route step,
# keep every wire on the routed database (pass-6: 874 swaps on route-6, whose
# GDS then passed the sign-off's lvs trace with no open or short, run
# so-6-decks). The route mode's new wires undid its repairs on route-pass5
# (eco-p5-4), and swaps made in the repair session left 1,914 nets with no or
# partial wires on route-m3 (so-m3-timing).
ECO_MODE ?= vt

eco_repair: detail_route
	@$(STAGE) eco_repair $(BUILD_DIR)/5_3_eco_repaired.odb flow/eco.tcl flow/settings.tcl flow/corners.tcl constraints/flow.sdc \
		$(BUILD_DIR)/5_2_route.odb -- \
		env ECO_STEP=repair ECO_ROUNDS=$(ECO_ROUNDS) ECO_MODE=$(ECO_MODE) ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) \
		$(OPENROAD) flow/eco.tcl

eco: eco_repair
	@$(STAGE) eco $(BUILD_DIR)/5_3_eco.odb flow/eco.tcl flow/settings.tcl $(BUILD_DIR)/5_3_eco_repaired.odb -- \
		env ECO_STEP=route ECO_ROUNDS=$(ECO_ROUNDS) ECO_MODE=$(ECO_MODE) DRT_END_ITERATION=$(DRT_END_ITERATION) ROUTE_DIRTY=$(ROUTE_DIRTY) \
		$(ROUTE_LOCK) openroad -threads $(DRT_CORES) -no_init -exit flow/eco.tcl

# hold and slew ECO on the Vt ECO's database
# The Vt mode adds no cell, so it leaves hold and slew as the route gave
# them (fin-7: hold -30.1 ps at FF, 405 pins over the slew limit at SS).
# This ECO repairs both on extracted wires with new and resized cells, in
# its own pair of sessions (flow/eco_hold.tcl), and where it changes a cell
# the route step routes the whole design again from its guides, which takes
# as long as the detailed route. The hold margin covers the difference
# between the flow's timing and the sign-off's, and the estimate of the new
# wires.
ECO_HOLD_ROUNDS ?= 1
ECO_HOLD_MARGIN ?= 10

eco_hold_repair: eco
	@$(STAGE) eco_hold_repair $(BUILD_DIR)/5_4_hold_repaired.odb flow/eco_hold.tcl flow/global_route.tcl flow/settings.tcl \
		flow/corners.tcl constraints/flow.sdc $(BUILD_DIR)/5_3_eco.odb -- \
		env ECO_STEP=repair ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(OPENROAD) flow/eco_hold.tcl

eco_hold: eco_hold_repair
	@$(STAGE) eco_hold $(BUILD_DIR)/5_4_hold.odb flow/eco_hold.tcl flow/settings.tcl $(BUILD_DIR)/5_4_hold_repaired.odb -- \
		env ECO_STEP=route ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS) DRT_END_ITERATION=$(DRT_END_ITERATION) ROUTE_DIRTY=$(ROUTE_DIRTY) \
		$(ROUTE_LOCK) openroad -threads $(DRT_CORES) -no_init -exit flow/eco_hold.tcl

finish: eco_hold
	@$(STAGE) finish $(BUILD_DIR)/6_final.odb flow/finish.tcl flow/clock_report.tcl flow/corners.tcl constraints/flow.sdc \
		$(BUILD_DIR)/5_4_hold.odb -- $(OPENROAD) flow/finish.tcl

# GDS
# The technology file is written next to the DEF, because KLayout finds the
# LEFs relative to the DEF's folder and drops the vias of any it misses.
# The SRAMs have no layout in the kit and stay empty cells.
stream: finish
	@$(STAGE) stream $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.def -- sh -c '\
		$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
			--template $(PLATFORM_DIR)/KLayout/asap7.lyt \
			--output $(BUILD_DIR)/klayout.lyt \
			--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
				$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
				$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
				$(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) \
			--reference-dir $(BUILD_DIR) && \
		GDS_ALLOW_EMPTY="fakeram.*" $(KLAYOUT) -zz \
			-rd design_name=ucidmx \
			-rd in_def=$(BUILD_DIR)/6_final.def \
			-rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
			-rd seal_file= \
			-rd out_file=$(BUILD_DIR)/6_final.gds \
			-rd tech_file=$(BUILD_DIR)/klayout.lyt \
			-rd layer_map= \
			-r $(FLOW_HOME)/util/def2stream.py'

images: finish
	@mkdir -p $(BUILD_DIR)/images
	IMAGE_DB=$(BUILD_DIR)/3_3_place.odb IMAGE_FILE=$(BUILD_DIR)/images/placed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_image.tcl
	IMAGE_DB=$(BUILD_DIR)/6_final.odb IMAGE_FILE=$(BUILD_DIR)/images/final.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_image.tcl

gds: stream images

# sign-off of revision A
# The command's verdict and the project's own checks are both run, and
# either failing fails the target.
signoff-a: gds
	@status=0; \
	signoff run signoff/ucidmx.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# own checks
OWN_CHECKS := check-floorplan scan-shift reset-unknowns slvt-share leaf-loop p2-latency clock-arrival

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Each own check must fail on a bad copy of its good input. The floorplan
# check starts from the stitched database, as check-floorplan does.
SELFTEST_NETLIST ?= $(BUILD_DIR)/6_final.v
SELFTEST_STITCHED_DB ?= $(BUILD_DIR)/3_2_stitch.odb
SELFTEST_TREE_DB ?= $(BUILD_DIR)/4_cts.odb
SELFTEST_REPORT ?= build/signoff/ucidmx/report.json

own-checks-selftest:
	scripts/selftest_own_checks.sh $(SELFTEST_NETLIST) $(SELFTEST_STITCHED_DB) $(SELFTEST_TREE_DB) $(SELFTEST_REPORT) \
		$(BUILD_DIR)/checks/selftest

scan-shift:
	python3 scripts/scan_shift.py $(BUILD_DIR)/6_final.v --work $(BUILD_DIR)/checks/scan_shift --jobs $(NUM_CORES)

reset-unknowns:
	scripts/reset_unknowns.sh $(BUILD_DIR)/checks/reset_unknowns

slvt-share:
	python3 scripts/slvt_share.py $(BUILD_DIR)/6_final.v

# The leaf loop reads the routed database with wires estimated from the
# placement, not with its SPEF: the check reads only the edges at which paths
# are launched and captured, which the parasitics do not move, and with a
# SPEF loaded its first report did not end in 35 minutes on route-a6, nor in
# 40 on a placed database given the SPEF of its own estimate, where it ends in
# 80 s without (runs/pass-2.rst).
leaf-loop:
	CHECKED_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/leaf_loop.tcl

p2-latency:
	python3 scripts/p2_latency.py build/signoff/ucidmx/report.json

clock-arrival:
	@status=0; \
	for corner in $(FINAL_CORNERS); do \
		CHECKED_CORNER=$$corner CHECKED_DB=$(BUILD_DIR)/6_final.odb CHECKED_SPEF=$(BUILD_DIR)/6_final_slow.spef \
			$(OPENROAD) scripts/clock_arrival.tcl || status=1; \
	done; \
	exit $$status

# report: clock arrival of every sink by branch (scripts/README.rst, Reports)
CLOCK_SINKS_DB ?= $(BUILD_DIR)/4_cts.odb
CLOCK_SINKS_CORNER ?= SS
.PHONY: clock-sinks
clock-sinks:
	CHECKED_DB=$(CLOCK_SINKS_DB) CHECKED_CORNER=$(CLOCK_SINKS_CORNER) CLOCK_SINKS_OUT=$(BUILD_DIR)/clock_sinks.tsv \
		$(OPENROAD) scripts/clock_sinks.tcl
	python3 scripts/clock_sinks.py $(BUILD_DIR)/clock_sinks.tsv
