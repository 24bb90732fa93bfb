# ECO revision: frame pins on the north edge and the top's final port budgets
# Included at the end of the Makefile. The ECO starts from the base revision's
# final database in ECO_BASE_DIR and builds into ECO_BUILD_DIR.

ECO_BASE_DIR ?= $(BUILD_DIR)
ECO_BUILD_DIR ?= build/conc_eco
export ECO_BASE_DIR ECO_BUILD_DIR

ECO_SDC_FILES := eco/conc_func.sdc eco/conc_shift.sdc
ECO_LOGS = $(ECO_BUILD_DIR)/logs
ECO_REPORTS = $(ECO_BUILD_DIR)/reports
ECO_VIEWS = $(ECO_BUILD_DIR)/views
ECO_COMPARE = $(ECO_BUILD_DIR)/compare
ECO_VERIFICATION = $(ECO_BUILD_DIR)/verification
ECO_BAD = $(ECO_BUILD_DIR)/bad_inputs
EXPECT_FAIL := scripts/expect_fail.sh

.PHONY: eco-layout eco-gds eco-views eco-checks eco-bad-inputs signoff-eco \
    eco-disturbance eco-clock-tree eco-port-budgets eco-check-floorplan eco-clock-report eco-reset-report eco-data-slews eco-port-cells eco-spare-reach eco-scan-sim eco-xcheck eco-port-slack eco-view-arcs

# The base revision's last stage writes its final database
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def: $(BUILD_DIR)/9_eco.odb ;

# Layout
# Redone when the base database, the script, the constraints it reads or the
# flow's settings read differently.
eco-layout: $(ECO_BUILD_DIR)/final.odb
$(ECO_BUILD_DIR)/final.odb: $(ECO_BASE_DIR)/final.odb FORCE
	STAMP_VERSION="$(LAYOUT_VERSION)" $(STAMP) $@ $(ECO_LOGS)/eco.log \
	    $< eco/eco.tcl $(ECO_SDC_FILES) $(SDC_FILES) $(FLOW_SETTINGS) -- \
	    $(LAYOUT) eco/eco.tcl

$(ECO_BUILD_DIR)/final.def $(ECO_BUILD_DIR)/final.v: $(ECO_BUILD_DIR)/final.odb ;

# GDS
eco-gds: $(ECO_BUILD_DIR)/final.gds
$(ECO_BUILD_DIR)/final.gds: $(ECO_BUILD_DIR)/final.odb FORCE
	STAMP_VERSION="$$(klayout -v)" $(STAMP) $@ $(ECO_LOGS)/final_gds.log \
	    $(ECO_BUILD_DIR)/final.def scripts/merge_gds.py $(KIT_GDS) $(KIT_LEF) -- \
	    $(PYTHON_EXE) scripts/merge_gds.py $(ECO_BUILD_DIR)/final.def $@ $(PLATFORM_DIR)/sg13g2.map $(KIT_LEF) -- $(KIT_GDS)

# Hand-off views, with the ECO's constraints
eco-views: $(ECO_VIEWS)/done
$(ECO_VIEWS)/done: $(ECO_BUILD_DIR)/final.gds FORCE
	STAMP_VERSION="$(LAYOUT_VERSION)" $(STAMP) $@ $(ECO_LOGS)/views.log \
	    $< $(ECO_BUILD_DIR)/final.odb scripts/write_views.sh scripts/write_views.tcl scripts/lef_outline.py \
	    $(ECO_SDC_FILES) $(SDC_FILES) $(FLOW_SETTINGS) -- \
	    env BUILD_DIR=$(ECO_BUILD_DIR) SDC_FILE=eco/conc_func.sdc SHIFT_SDC_FILE=eco/conc_shift.sdc \
	    scripts/write_views.sh "$(LAYOUT)" $(ECO_VIEWS) $(VIEW_CORNERS)

# Cell and clock tables of both revisions
$(ECO_COMPARE)/base.tsv: $(ECO_BASE_DIR)/final.def FORCE
	DUMP_LAYOUT=$< DUMP_TABLE=$@ STAMP_VERSION="$(LAYOUT_VERSION)" $(STAMP) $@ $(ECO_LOGS)/compare_base.log \
	    $< scripts/eco_dump.tcl $(FLOW_SETTINGS) -- $(LAYOUT) scripts/eco_dump.tcl

$(ECO_COMPARE)/eco.tsv: $(ECO_BUILD_DIR)/final.def FORCE
	DUMP_LAYOUT=$< DUMP_TABLE=$@ STAMP_VERSION="$(LAYOUT_VERSION)" $(STAMP) $@ $(ECO_LOGS)/compare_eco.log \
	    $< scripts/eco_dump.tcl $(FLOW_SETTINGS) -- $(LAYOUT) scripts/eco_dump.tcl

# Own checks
# Cells added, removed or moved within 2% of the base revision's, and the
# clock tree unchanged, both counted from the two final DEFs.
ECO_DISTURBANCE_LIMIT := 2

eco-disturbance: $(ECO_COMPARE)/base.tsv $(ECO_COMPARE)/eco.tsv
	$(EXPECT_PASS) $(ECO_REPORTS)/disturbance.txt "PASS: disturbance within the limit" -- \
	    python3 scripts/eco_disturbance.py $^ $(ECO_DISTURBANCE_LIMIT)

eco-clock-tree: $(ECO_COMPARE)/base.tsv $(ECO_COMPARE)/eco.tsv
	$(EXPECT_PASS) $(ECO_REPORTS)/clock_tree.txt "PASS: every clock cell keeps its master, place and orientation, and every clock net its driver and sinks" -- \
	    python3 scripts/eco_clock_tree.py $^

# The stream and frame budgets of the ECO's functional constraints, as the
# timing tool applies them. The sign-off's own port check binds the earlier,
# looser budgets of the specification's limits first.
ECO_PORT_BUDGET := 3.6

eco-port-budgets: $(ECO_BUILD_DIR)/final.odb
	BUDGET_DATABASE=$< BUDGET_SDC=eco/conc_func.sdc BUDGET_NS=$(ECO_PORT_BUDGET) $(LAYOUT) scripts/eco_port_budgets.tcl

eco-check-floorplan: $(ECO_BUILD_DIR)/final.def
	CHECK_DEF=$< CHECK_ROUTED=1 FRAME_EDGE=north $(LAYOUT) scripts/check_floorplan.tcl

eco-clock-report: $(ECO_VIEWS)/done
	CLOCK_DATABASE=$(ECO_BUILD_DIR)/final.odb CLOCK_SPEF_DIR=$(ECO_VIEWS) SDC_FILE=eco/conc_func.sdc \
	    CLOCK_REPORT=$(ECO_REPORTS)/clock_report.txt CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	    CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) $(LAYOUT) scripts/clock_report.tcl

# Reset trees of the ECO revision, on its views and constraints
eco-reset-report: $(ECO_VIEWS)/done
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(call reset_report,$(ECO_BUILD_DIR),$(ECO_VIEWS),eco/conc_func.sdc,$(ECO_REPORTS),$(ECO_LOGS))

# Data slews of the ECO revision, on its views and constraints
eco-data-slews: $(ECO_VIEWS)/done
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(call data_slews,$(ECO_BUILD_DIR),$(ECO_VIEWS),eco/conc_func.sdc,$(ECO_REPORTS),$(ECO_LOGS))

# Cells at the ECO revision's stream and frame ports
eco-port-cells: $(ECO_VIEWS)/done
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	PORT_DATABASE=$(ECO_BUILD_DIR)/final.odb PORT_SPEF=$(ECO_VIEWS)/conc_fast.spef PORT_SDC=eco/conc_func.sdc \
	    PORT_REPORT=$(ECO_REPORTS)/port_cells.txt $(LAYOUT) scripts/port_cells.tcl >$(ECO_LOGS)/port_cells.log 2>&1 \
	    || { tail -n 8 $(ECO_LOGS)/port_cells.log; exit 1; }
	@cat $(ECO_REPORTS)/port_cells.txt

# Scan shift and the four-state check on the ECO's netlist. The ECO moves no
# flip-flop and rewires no chain, so the base revision's chain list holds. The
# scan outputs carry functional data there and are left out of the check.
eco-scan-sim: $(ECO_BUILD_DIR)/final.v
	$(MAKE) scan-sim SCAN_NETLIST=$< SCAN_CHAINS=$(ECO_BASE_DIR)/5_scan_chains.txt VERIFICATION_DIR=$(ECO_VERIFICATION)

eco-xcheck: $(ECO_BUILD_DIR)/final.v
	$(EXPECT_PASS) $(ECO_VERIFICATION)/xcheck/xcheck.log "XCHECK PASS" -- \
	    $(call simulate_netlist,xcheck_tb,1,$(CELL_MODELS),$(SRAM_MODELS) $< tests/xcheck/xcheck_tb.sv +skip_scan_out)

ECO_CHECKS := eco-disturbance eco-clock-tree eco-port-budgets eco-check-floorplan eco-clock-report eco-reset-report eco-data-slews eco-port-cells eco-spare-reach eco-cell-causes eco-scan-sim eco-xcheck eco-bad-inputs

# Spare reach on the ECO's own routed DEF, which must keep the base's spares
eco-spare-reach: $(ECO_BUILD_DIR)/final.def
	@mkdir -p $(ECO_REPORTS)
	$(call spare_reach,$<,$(ECO_REPORTS)/spare_reach.txt)

eco-cell-causes: $(ECO_BUILD_DIR)/final.odb
	python3 scripts/cell_causes.py --out $(ECO_REPORTS)/cell_causes.txt $(CELL_LEFS) -- \
	    $(ECO_BASE_DIR)/reports/cells $(ECO_REPORTS)/cells

# Every check runs, also after a failure.
eco-checks:
	@mkdir -p $(ECO_REPORTS)
	$(MAKE) -k $(ECO_CHECKS)

# Expected failures
# Each own check is run once on a deliberately bad input and passes here only
# if it fails on that input for the expected reason.
eco-bad-inputs: $(ECO_COMPARE)/base.tsv $(ECO_COMPARE)/eco.tsv $(ECO_BUILD_DIR)/final.odb
	@mkdir -p $(ECO_BAD)
	python3 scripts/eco_bad_copy.py $(ECO_COMPARE)/eco.tsv $(ECO_BUILD_DIR)/final.def $(ECO_BAD)/clock_cell_moved.def clock
	DUMP_LAYOUT=$(ECO_BAD)/clock_cell_moved.def DUMP_TABLE=$(ECO_BAD)/clock_cell_moved.tsv $(LAYOUT) scripts/eco_dump.tcl
	$(EXPECT_FAIL) $(ECO_BAD)/clock_tree.log "FAIL: clock cell" -- \
	    python3 scripts/eco_clock_tree.py $(ECO_COMPARE)/base.tsv $(ECO_BAD)/clock_cell_moved.tsv
	python3 scripts/eco_bad_copy.py $(ECO_COMPARE)/eco.tsv $(ECO_BUILD_DIR)/final.def $(ECO_BAD)/cells_moved.def cells 3
	DUMP_LAYOUT=$(ECO_BAD)/cells_moved.def DUMP_TABLE=$(ECO_BAD)/cells_moved.tsv $(LAYOUT) scripts/eco_dump.tcl
	$(EXPECT_FAIL) $(ECO_BAD)/disturbance.log "FAIL: the ECO disturbs" -- \
	    python3 scripts/eco_disturbance.py $(ECO_COMPARE)/base.tsv $(ECO_BAD)/cells_moved.tsv $(ECO_DISTURBANCE_LIMIT)
	$(EXPECT_FAIL) $(ECO_BAD)/port_budgets.log "FAIL: stream0_data" -- \
	    env BUDGET_DATABASE=$(ECO_BUILD_DIR)/final.odb BUDGET_SDC=constraints/conc_func.sdc BUDGET_NS=$(ECO_PORT_BUDGET) \
	    BUDGET_APPLIED=$(ECO_BAD)/base_port_budgets.sdc $(LAYOUT) scripts/eco_port_budgets.tcl
	$(EXPECT_FAIL) $(ECO_BAD)/check_floorplan.log "FAIL: pin frame_valid is on the east edge, north expected" -- \
	    env CHECK_DEF=$(ECO_BASE_DIR)/final.def CHECK_ROUTED=1 FRAME_EDGE=north $(LAYOUT) scripts/check_floorplan.tcl
	sed 's/( spare_00_sdfrbpq_1_0 CLK )//' $(ECO_BASE_DIR)/final.def >$(ECO_BAD)/spare_clock_open.def
	$(EXPECT_FAIL) $(ECO_BAD)/check_floorplan_spare.log "FAIL: spare input spare_00_sdfrbpq_1_0/CLK is not tied low" -- \
	    env CHECK_DEF=$(ECO_BAD)/spare_clock_open.def CHECK_ROUTED=1 $(LAYOUT) scripts/check_floorplan.tcl

# Worst setup and hold slack of each port group on the ECO sign-off run's
# layout, with the ECO's functional constraints
ECO_SIGNOFF_RUN := $(BUILD_DIR)/../signoff/conc_eco

eco-port-slack:
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@rm -f $(ECO_REPORTS)/port_slack.txt
	for corner in $(PORT_CORNERS); do \
	    PORT_RUN=$(ECO_SIGNOFF_RUN) PORT_CORNER=$$corner PORT_SDC=eco/conc_func.sdc \
	        openroad -no_splash -exit scripts/port_slack.tcl >$(ECO_LOGS)/port_slack.log 2>&1 || { tail -5 $(ECO_LOGS)/port_slack.log; exit 1; }; \
	    sed -n '/^corner/,$$p' $(ECO_LOGS)/port_slack.log | grep -v WARNING >>$(ECO_REPORTS)/port_slack.txt; \
	done
	@cat $(ECO_REPORTS)/port_slack.txt

# Port slack through the ECO revision's views against its sign-off run
eco-view-arcs: $(ECO_VIEWS)/done
	@mkdir -p $(ECO_REPORTS)
	@rm -f $(ECO_REPORTS)/view_arcs.txt
	for corner in $(VIEW_ARCS_CORNERS); do \
	    ARCS_CORNER=$$corner ARCS_VIEWS=$(ECO_VIEWS) ARCS_RUN=$(ECO_SIGNOFF_RUN) ARCS_WORK=$(ECO_BUILD_DIR)/view_arcs \
	        $(LAYOUT) scripts/view_arcs.tcl >$(ECO_LOGS)/view_arcs_$$corner.log 2>&1 || { tail -5 $(ECO_LOGS)/view_arcs_$$corner.log; exit 1; }; \
	    sed -n '/^corner/,$$p' $(ECO_LOGS)/view_arcs_$$corner.log >>$(ECO_REPORTS)/view_arcs.txt; \
	done
	@cat $(ECO_REPORTS)/view_arcs.txt

# Sign-off of the ECO revision: the sign-off command on its own configuration,
# then our own checks on the same build. Each runs even when another fails.
signoff-eco:
	$(MAKE) eco-views
	status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/conc_eco.toml -D base=$(ECO_BASE_DIR) -D eco=$(ECO_BUILD_DIR) || status=1; \
	$(MAKE) eco-port-slack || status=1; \
	$(MAKE) eco-view-arcs || status=1; \
	$(MAKE) eco-setup-gap || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status
