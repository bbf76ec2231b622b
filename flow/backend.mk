# Back-end stages, from the placed database to the GDS. Each reads the database of the stage before it.

.PHONY: scan cts global_route detail_route eco final final_timing path_classes power_table gds check_exceptions check_sources check_faults_final route_picture signoff_block own_checks check_final check_clock

# SCAN STITCHING
scan: place
	$(STAGE) scan $(BUILD)/3_scan.odb -- $(BUILD)/3_place.odb flow/lib/common.tcl flow/lib/scan.tcl \
	    flow/lib/report.tcl $(SETUP) sdc/$(DESIGN)_func.sdc -- $(FLOW_ENV) $(OPENROAD) flow/lib/scan.tcl

# CLOCK TREE
cts: scan
	$(STAGE) cts $(BUILD)/4_cts.odb -- $(BUILD)/3_scan.odb flow/lib/common.tcl flow/lib/corners.tcl \
	    flow/lib/cts.tcl $(CLOCK) flow/lib/report.tcl $(SETUP) sdc/$(DESIGN)_func.sdc -- \
	    $(FLOW_ENV) $(OPENROAD) flow/lib/cts.tcl

# ROUTING
global_route: cts
	$(STAGE) global_route $(BUILD)/5_1_global_route.odb -- $(BUILD)/4_cts.odb flow/lib/common.tcl \
	    flow/lib/corners.tcl flow/lib/global_route.tcl flow/lib/report.tcl $(SETUP) sdc/$(DESIGN)_func.sdc -- \
	    $(FLOW_ENV) $(OPENROAD) flow/lib/global_route.tcl

detail_route: global_route
	$(STAGE) detail_route $(BUILD)/5_route.odb -- $(BUILD)/5_1_global_route.odb flow/lib/common.tcl \
	    flow/lib/detail_route.tcl $(SETUP) -- $(FLOW_ENV) $(OPENROAD) flow/lib/detail_route.tcl

# TIMING ECO ON THE ROUTED DATABASE
eco: $(ROUTED_STAGE)
	$(STAGE) eco $(BUILD)/5_2_eco.odb -- $(BUILD)/5_route.odb flow/lib/common.tcl flow/lib/corners.tcl \
	    flow/lib/eco.tcl $(ECO) $(if $(BASE_BLOCK),flow/$(BASE_BLOCK)/eco.tcl) $(SETUP) sdc/$(DESIGN)_func.sdc -- \
	    $(FLOW_ENV) $(OPENROAD) flow/lib/eco.tcl

# FINAL DATABASE AND REPORTS
final: eco
	$(STAGE) final $(BUILD)/6_final.odb -- $(BUILD)/5_2_eco.odb flow/lib/common.tcl flow/lib/corners.tcl \
	    flow/lib/final.tcl flow/lib/report.tcl $(SETUP) sdc/$(DESIGN)_func.sdc -- \
	    $(FLOW_ENV) $(OPENROAD) flow/lib/final.tcl

# FINAL TIMING BY MODE AND CORNER
# One session for each mode and corner, with the mode's SDC read after the extracted wires
final_timing: final
	$(STAGE) final_timing $(BUILD)/reports/final_corners.txt -- $(BUILD)/6_final.odb $(BUILD)/6_final.spef \
	    flow/lib/timing_report.tcl $(SETUP) $(MODE_SDCS) -- \
	    $(FLOW_ENV) MODES="$(MODES)" SCENES="slow typ fast" flow/lib/timing_reports.sh $(BUILD)/reports/final_corners.txt

# PATH AND PIN CLASSES
# Every endpoint within 0.25 ns of failing, in both cell libraries, modes and corners, with its units,
# levels, clock arrivals and distance, then the pins over the flow's slew limit in each sign-off mode.
# flow/lib/path_table.py sorts the first by unit and cause.
path_classes: final
	$(STAGE) path_classes $(BUILD)/paths/kit_func_slow.csv -- $(BUILD)/6_final.odb $(BUILD)/6_final.spef \
	    flow/lib/path_classes.sh flow/lib/path_classes.tcl flow/lib/electrical_classes.tcl $(SETUP) $(MODE_SDCS) -- \
	    env BLOCK=$(BLOCK) flow/lib/path_classes.sh $(BUILD) $(BUILD)/paths

gds: final
	$(STAGE) gds $(BUILD)/6_final.gds -- $(BUILD)/6_final.def flow/lib/gds.py -- \
	    env DEF=$(BUILD)/6_final.def GDS=$(BUILD)/6_final.gds TOP=$(DESIGN) $(KLAYOUT_PYTHON) flow/lib/gds.py

# LAYOUT PICTURE OF THE ROUTED BLOCK
route_picture: gds
	$(STAGE) route_picture $(BUILD)/route.png -- $(BUILD)/6_final.gds flow/lib/routed_picture.py -- \
	    env GDS=$(BUILD)/6_final.gds PNG=$(BUILD)/route.png TOP=$(DESIGN) $(KLAYOUT_PYTHON) flow/lib/routed_picture.py

# SIGN-OFF
# The sign-off command on the final database and GDS, then the project's own checks of what it does not
# measure. Every part runs, and the target fails if any of them failed. A release run applies the release
# bars with make signoff SIGNOFF_ARGS=--release; the sign-off command records figures (--record) only in a
# run of its own.
SIGNOFF_ARGS ?=
signoff_block: gds final_timing
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(BLOCK) || status=1; \
	$(MAKE) --no-print-directory -k own_checks BLOCK=$(BLOCK) || status=1; \
	exit $$status

# OWN CHECKS ON THE FINAL DATABASE AND NETLIST
# Utilization, pin sides, strip band, macros, halos, chains and layers; clock insertion delay and the
# balance of the port registers on the extracted wires; scan shift through every chain; reset from an
# unknown state.
own_checks: check_final check_clock scan_shift reset_x check_exceptions check_sources $(if $(BASE_BLOCK),check_faults_final)

check_final: final
	$(FLOW_ENV) ODB=$(BUILD)/6_final.odb $(OPENROAD) checks/placement.tcl

check_clock: final
	$(FLOW_ENV) ODB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final_slow.spef $(OPENROAD) checks/clock_tree.tcl

# Each exception of the SDC with the endpoints it covers, against sign-off's count of excepted endpoints
check_exceptions: final
	mkdir -p $(BUILD)/exceptions
	$(FLOW_ENV) BUILD_DIR=$(BUILD)/exceptions ODB=$(BUILD)/6_final.odb REPORT=build/signoff/$(BLOCK)/report.json \
	    SDC_DIR=sdc $(OPENROAD) checks/exceptions.tcl

# The committed supply feed points equal those of the final layout's TopMetal1 straps
check_sources: final
	$(PYTHON) signoff/sources.py $(BUILD)/6_final.def --out $(BUILD)/reports/sources.toml
	grep -v '^#' signoff/$(BLOCK)_sources.toml > $(BUILD)/reports/sources_committed.toml
	grep -v '^#' $(BUILD)/reports/sources.toml | diff $(BUILD)/reports/sources_committed.toml -

# Revision B's outline checks, each seen to fail on a faulty setting
check_faults_final: final
	env BLOCK=$(BLOCK) BASE_BLOCK=$(BASE_BLOCK) BASE_BUILD=build/$(BASE_BLOCK) THREADS=$(THREADS) \
	    checks/faults.sh $(BUILD)/6_final.odb

# POWER AND CLOCK TABLES
# Sign-off's per-instance power by cell class and unit, the clock trees by level and subtree with the
# slow-corner register arrivals, and the pins over the flow's slew limit by class and cause. Sign-off
# must have run on the block, because the target reads its power tables and does not make them.
POWER_SIGNOFF ?= build/signoff/$(BLOCK)
POWER_OUT     ?= $(BUILD)/power
power_table: path_classes
	mkdir -p $(POWER_OUT)
	$(FLOW_ENV) ODB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final_slow.spef PINS=$(BUILD)/paths/electrical_flow_slow.csv \
	    OUT=$(POWER_OUT) $(OPENROAD) flow/lib/power_classes.tcl > $(POWER_OUT)/power_classes.log
	$(PYTHON) flow/lib/power_table.py $(POWER_OUT) $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/report.json \
	    $(BUILD)/paths > $(POWER_OUT)/power_table.rst
	cat $(POWER_OUT)/power_table.rst
