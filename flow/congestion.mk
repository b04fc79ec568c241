# congestion map of the global route
# The target has no prerequisite and reads what the global-route stage left.
# That stage stops on overflow, which is when the map is wanted, and it then
# writes its database as 5_1_global_route_overflow.odb, so the newer of the
# two databases is read.
CONGESTION_BIN ?= 5
CONGESTION_DB ?= $(firstword $(shell ls -t $(BUILD_DIR)/5_1_global_route.odb $(BUILD_DIR)/5_1_global_route_overflow.odb 2>/dev/null))

.PHONY: congestion-map
congestion-map:
	@test -n "$(CONGESTION_DB)" || { echo "congestion map: FAIL no global-route database in $(BUILD_DIR)"; exit 1; }
	LAYOUT_DB=$(CONGESTION_DB) LAYOUT_FILE=$(BUILD_DIR)/reports/congestion_layout.txt $(OPENROAD) scripts/congestion_layout.tcl
	python3 scripts/congestion_map.py $(BUILD_DIR)/reports/congestion.rpt $(BUILD_DIR)/reports/congestion_layout.txt \
		$(BUILD_DIR)/reports/congestion.png --bin $(CONGESTION_BIN) \
		--title "$(notdir $(BUILD_DIR)), revision $(REVISION), $(notdir $(CONGESTION_DB))"

# map of the detailed router's violations
# The route stage writes its report whether or not it leaves violations. The
# outline and macros are read from the placed database, which is lighter than
# the routed one and has the same.
VIOLATION_BIN ?= 10

.PHONY: violation-map
violation-map:
	@test -f $(BUILD_DIR)/5_2_route.odb || { echo "violation map: FAIL no routed database in $(BUILD_DIR)"; exit 1; }
	LAYOUT_DB=$(BUILD_DIR)/3_3_place.odb LAYOUT_FILE=$(BUILD_DIR)/reports/route_layout.txt $(OPENROAD) scripts/congestion_layout.tcl
	python3 scripts/violation_map.py $(BUILD_DIR)/reports/route_drc.rpt $(BUILD_DIR)/reports/route_layout.txt \
		$(BUILD_DIR)/reports/route_drc.png --bin $(VIOLATION_BIN) \
		--title "$(notdir $(BUILD_DIR)), revision $(REVISION), router violations after the detailed route"

# guide usage of clean and failing bins
# Compares the global route's guides with the detailed router's markers, bin
# by bin, to set the global route's layer reductions from what the router
# could finish.
.PHONY: guide-usage
guide-usage:
	@test -f $(BUILD_DIR)/5_2_route.odb || { echo "guide usage: FAIL no routed database in $(BUILD_DIR)"; exit 1; }
	python3 scripts/guide_usage.py $(BUILD_DIR)/route.guide $(BUILD_DIR)/reports/route_drc.rpt \
		$(BUILD_DIR)/logs/global_route.log \
		--dbu $$(awk '/DATABASE MICRONS/ {print $$3}' $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef)

# route risk
# The global route's own reductions let it reach no overflow over crowding
# that the detailed router could not finish (route-p4-td3). The placer's
# stricter model, routed once without rip-up, marks those places: on pass-4's
# placement every 10 um bin with 400 or more overflow in both directions got
# router violations in route-p4-td3 (12 of 12 bins at 1,000 or more, 15 of
# 15 at 400 to 700, 10 of 12 at 200 to 400). The target fails on any such
# bin, and is not a prerequisite of the detailed route.
RISK_LIMIT ?= 400

.PHONY: route-risk
route-risk:
	@test -f $(BUILD_DIR)/5_1_global_route.odb || { echo "route risk: FAIL no global-route database in $(BUILD_DIR)"; exit 1; }
	LAYOUT_DB=$(BUILD_DIR)/3_3_place.odb LAYOUT_FILE=$(BUILD_DIR)/reports/route_layout.txt $(OPENROAD) scripts/congestion_layout.tcl
	RISK_DB=$(BUILD_DIR)/5_1_global_route.odb RISK_REPORT=$(BUILD_DIR)/reports/route_risk.rpt \
		$(OPENROAD) flow/route_risk.tcl > $(BUILD_DIR)/logs/route_risk.log 2>&1 || \
		{ tail -n 20 $(BUILD_DIR)/logs/route_risk.log; echo "route risk: FAIL the route did not run"; exit 1; }
	python3 scripts/route_risk.py $(BUILD_DIR)/reports/route_risk.rpt $(BUILD_DIR)/reports/route_layout.txt \
		$(BUILD_DIR)/reports/route_risk.png --limit $(RISK_LIMIT) \
		--title "$(notdir $(BUILD_DIR)), revision $(REVISION), global route without rip-up at the placer's reductions"
