TOP := conc
.DEFAULT_GOAL := all

# Levels
# conc is the 137.5 MHz base revision, whose ECO (eco/eco.mk) builds conc_eco
# from it. conc_150 is the 150 MHz grade, laid out afresh from the same RTL
# with the ECO revision's pins and budgets, e.g. make LEVEL=conc_150 gds.
LEVEL := conc
ifeq ($(LEVEL),conc)
BUILD_DIR := build/conc
DESIGN_FILE := design.json
FUNC_SDC := constraints/conc_func.sdc
SHIFT_SDC := constraints/conc_shift.sdc
# The layout stages read the ECO's functional constraints (block specification, Budgets).
LAYOUT_SDC := eco/conc_func.sdc
FRAME_PIN_EDGE := east
# Setup slack that the repairs aim at, as sign-off reads it (ns, slow corner),
# and the stream pin tap's lead on the mean (flow/settings.tcl)
SETUP_AIM := 0.5
PIN_ADVANCE := 0.125
else ifeq ($(LEVEL),conc_150)
BUILD_DIR := build/conc_150
DESIGN_FILE := design_150.json
FUNC_SDC := constraints/conc_150_func.sdc
SHIFT_SDC := constraints/conc_150_shift.sdc
LAYOUT_SDC := constraints/conc_150_func.sdc
FRAME_PIN_EDGE := north
SETUP_AIM := 0.35
PIN_ADVANCE := 0.175
else
$(error LEVEL is $(LEVEL): conc or conc_150)
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SDC_FILE := $(FUNC_SDC)
SHIFT_SDC_FILE := $(SHIFT_SDC)
LAYOUT_SDC_FILE := $(LAYOUT_SDC)
export BUILD_DIR SDC_FILE SHIFT_SDC_FILE LAYOUT_SDC_FILE FRAME_PIN_EDGE SETUP_AIM PIN_ADVANCE

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# The level's constraints and the files that they source
SDC_FILES := $(sort $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SDC) constraints/conc_func.sdc constraints/conc_shift.sdc)
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
UNIT_LIBERTY := $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

STAGE_SCRIPTS := flow/floorplan.tcl flow/pdn.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl \
    flow/clock_tree.tcl flow/route.tcl flow/eco_fix.tcl
FLOW_SETTINGS := $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl)) $(wildcard flow/*.csv)
STAMP := scripts/stamp.sh
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports

CI_STEPS := tools bench synth floorplan pdn global_place equiv early check-floorplan \
    grade-bench grade-global-place grade-early grade-check-floorplan
BENCH_CHECKS := lock,design,bench,coverage,mutants
EQUIV_NETLIST := $(BUILD_DIR)/4_global_place.v
EARLY_DEF := $(BUILD_DIR)/4_global_place.def

.PHONY: grade-bench grade-global-place grade-early grade-check-floorplan
.PHONY: all ci synth floorplan pdn global_place scan place cts route eco gds views clock-report equiv equiv-synth early check-floorplan bench sim signoff signoff-base port-slack view-arcs power-budget power-budget-bad-inputs reset-report reset-report-bad-inputs congestion-picture port-cells port-cells-bad-input sram-margins sram-margins-bad-input data-slews data-slews-bad-input clean FORCE

all: place

# Synthesis
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: FORCE
	STAMP_VERSION="$(SYNTHESIS_VERSION)" $(STAMP) $@ $(LOGS)/1_synth.log \
	    $(DESIGN_FILE) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(UNIT_LIBERTY) -- \
	    $(SYNTHESIS) $(TOP) $@ $(BUILD_DIR)/1_synth.stages $(FUNC_SDC) $(RTL_FILES)
	@mkdir -p $(REPORTS)
	python3 scripts/unit_cells.py $@ $(UNIT_LIBERTY) >$(REPORTS)/1_synth_units.txt
	@cat $(REPORTS)/1_synth_units.txt

# Layout stages
# Each stage reads the one before it from BUILD_DIR and is redone when that, its script, the flow's
# settings or the constraints read differently.
define layout_stage
	STAMP_VERSION="$(LAYOUT_VERSION)" $(STAMP) $@ $(LOGS)/$(notdir $(basename $@)).log \
	    $< flow/$(1).tcl $(FLOW_SETTINGS) $(SDC_FILES) $(wildcard tools/hooks/*.tcl) -- \
	    $(LAYOUT) flow/$(1).tcl
endef

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v FORCE
	$(call layout_stage,floorplan)

pdn: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call layout_stage,pdn)

global_place: $(BUILD_DIR)/4_global_place.odb
$(BUILD_DIR)/4_global_place.odb: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call layout_stage,global_place)

scan: $(BUILD_DIR)/5_scan.odb
$(BUILD_DIR)/5_scan.odb: $(BUILD_DIR)/4_global_place.odb FORCE
	$(call layout_stage,scan_stitch)

place: $(BUILD_DIR)/6_place.odb
$(BUILD_DIR)/6_place.odb: $(BUILD_DIR)/5_scan.odb FORCE
	$(call layout_stage,detail_place)

cts: $(BUILD_DIR)/7_cts.odb
$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/6_place.odb FORCE
	$(call layout_stage,clock_tree)

route: $(BUILD_DIR)/8_route.odb
$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/7_cts.odb FORCE
	$(call layout_stage,route)

# The last stage also writes final.odb, final.def and final.v, the names that
# signoff/conc.toml reads.
eco: $(BUILD_DIR)/9_eco.odb
$(BUILD_DIR)/9_eco.odb: $(BUILD_DIR)/8_route.odb FORCE
	$(call layout_stage,eco_fix)

# GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTER := RM_IHPSG13_1P_256x64_c2_bm_bist
PYTHON_EXE ?= python3
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds
KIT_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef

gds: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/9_eco.odb FORCE
	STAMP_VERSION="$$(klayout -v)" $(STAMP) $@ $(LOGS)/final_gds.log \
	    $(BUILD_DIR)/final.def scripts/merge_gds.py $(KIT_GDS) $(KIT_LEF) -- \
	    $(PYTHON_EXE) scripts/merge_gds.py $(BUILD_DIR)/final.def $@ $(PLATFORM_DIR)/sg13g2.map $(KIT_LEF) -- $(KIT_GDS)

# Picture of the global router's overflow after its last pass
# e.g. make congestion-picture CONGESTION_PNG=runs/congestion_1_3.png
CONGESTION_PNG := $(REPORTS)/congestion.png

congestion-picture:
	python3 scripts/congestion_picture.py $(BUILD_DIR)/final.def $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef \
	    $(REPORTS)/8_congestion_repaired.rpt $(CONGESTION_PNG)

# Hand-off views
# Each corner's Liberty and SPEF come from a session with that corner alone.
VIEWS := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast

views: $(VIEWS)/done
$(VIEWS)/done: $(BUILD_DIR)/final.gds FORCE
	STAMP_VERSION="$(LAYOUT_VERSION)" $(STAMP) $@ $(LOGS)/views.log \
	    $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.odb scripts/write_views.sh scripts/write_views.tcl scripts/lef_outline.py $(SDC_FILES) $(FLOW_SETTINGS) -- \
	    scripts/write_views.sh "$(LAYOUT)" $(VIEWS) $(VIEW_CORNERS)

# Clock insertion delay and skew, e.g. make clock-report CLOCK_MAX_SKEW=0.4
CLOCK_MAX_INSERTION := 2.7
CLOCK_MAX_SKEW := 0.6

CLOCK_REPORT = CLOCK_DATABASE=$(BUILD_DIR)/final.odb CLOCK_SPEF_DIR=$(VIEWS) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
    CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) $(LAYOUT) scripts/clock_report.tcl

clock-report: $(VIEWS)/done
	$(CLOCK_REPORT)

# Reset trees: levels, cells, insertion delay, slew, and the recovery slack
# at the slow corner or the removal slack at the fast, one corner a session,
# on the hand-off views' parasitics; and the same script failing on a view
# SPEF that lacks one net of the core reset's tree, and on a recovery
# minimum that the layout does not reach.
# e.g. make reset-report RESET_MIN_RECOVERY=2.5
RESET_MIN_RECOVERY := 2.25
RESET_BAD := $(BUILD_DIR)/bad_inputs/reset
# database, views, SDC, reports, logs, extra settings
reset_report = for corner in slow fast; do \
	RESET_DATABASE=$(1)/final.odb RESET_SPEF=$(2)/conc_$$corner.spef RESET_CORNER=$$corner RESET_SDC=$(3) \
	    RESET_MIN_RECOVERY=$(RESET_MIN_RECOVERY) RESET_REPORT=$(4)/reset_report_$$corner.txt $(6) \
	    $(LAYOUT) scripts/reset_report.tcl >$(5)/reset_report_$$corner.log 2>&1 \
	    || { tail -n 12 $(5)/reset_report_$$corner.log; exit 1; }; \
	cat $(4)/reset_report_$$corner.txt; \
    done

reset-report: $(VIEWS)/done
	@mkdir -p $(REPORTS)
	$(call reset_report,$(BUILD_DIR),$(VIEWS),$(FUNC_SDC),$(REPORTS),$(LOGS))

reset-report-bad-inputs: $(VIEWS)/done
	@rm -rf $(RESET_BAD)
	@mkdir -p $(RESET_BAD)
	python3 scripts/spef_drop_net.py $(VIEWS)/conc_slow.spef $(RESET_BAD)/conc_slow.spef reset_core_l2_0_net
	$(EXPECT_FAIL) $(RESET_BAD)/dropped_net.log "net reset_core_l2_0_net has no parasitics" -- \
	    env RESET_DATABASE=$(BUILD_DIR)/final.odb RESET_SPEF=$(RESET_BAD)/conc_slow.spef RESET_CORNER=slow \
	    RESET_REPORT=$(RESET_BAD)/dropped_net.txt $(LAYOUT) scripts/reset_report.tcl
	$(EXPECT_FAIL) $(RESET_BAD)/recovery.log "core: recovery slack" -- \
	    env RESET_DATABASE=$(BUILD_DIR)/final.odb RESET_SPEF=$(VIEWS)/conc_slow.spef RESET_CORNER=slow \
	    RESET_MIN_RECOVERY=7.0 RESET_REPORT=$(RESET_BAD)/recovery.txt $(LAYOUT) scripts/reset_report.tcl

# SRAM margins: clock arrival against the registers' mean, the read path at
# the slow corner and the input slacks at the slow (setup) and fast (hold)
# corners, one corner a session on the hand-off views' parasitics; and the
# same script failing on a read minimum that the layout does not reach.
# e.g. make sram-margins SRAM_MIN_READ=0.35
SRAM_MIN_READ := 0.0
SRAM_BAD := $(BUILD_DIR)/bad_inputs/sram

sram-margins: $(VIEWS)/done
	@mkdir -p $(REPORTS)
	for corner in slow fast; do \
	    SRAM_DATABASE=$(BUILD_DIR)/final.odb SRAM_SPEF=$(VIEWS)/conc_$$corner.spef SRAM_CORNER=$$corner \
	        SRAM_SDC=$(FUNC_SDC) SRAM_MIN_READ=$(SRAM_MIN_READ) SRAM_REPORT=$(REPORTS)/sram_margins_$$corner.txt \
	        $(LAYOUT) scripts/sram_margins.tcl >$(LOGS)/sram_margins_$$corner.log 2>&1 \
	        || { tail -n 12 $(LOGS)/sram_margins_$$corner.log; exit 1; }; \
	    cat $(REPORTS)/sram_margins_$$corner.txt; \
	done

sram-margins-bad-input: $(VIEWS)/done
	@rm -rf $(SRAM_BAD)
	@mkdir -p $(SRAM_BAD)
	$(EXPECT_FAIL) $(SRAM_BAD)/read.log "read slack" -- \
	    env SRAM_DATABASE=$(BUILD_DIR)/final.odb SRAM_SPEF=$(VIEWS)/conc_slow.spef SRAM_CORNER=slow \
	    SRAM_SDC=$(FUNC_SDC) SRAM_MIN_READ=5.0 SRAM_REPORT=$(SRAM_BAD)/read.txt $(LAYOUT) scripts/sram_margins.tcl

# Data slews at the slow corner on the hand-off views' parasitics, clock nets
# left out, against DATA_SLEW_LIMIT rather than the constraints' own limit; and
# the same script failing on a limit under the layout's slews and on a view
# SPEF that lacks one data net. The report is written also when a net is over.
# e.g. make data-slews DATA_SLEW_LIMIT=1.2
DATA_SLEW_LIMIT := 1.0
DATA_SLEW_BAD := $(BUILD_DIR)/bad_inputs/data_slews
# database, views, SDC, reports, logs
data_slews = rm -f $(4)/data_slews.txt; \
	DATA_SLEW_DATABASE=$(1)/final.odb DATA_SLEW_SPEF=$(2)/conc_slow.spef DATA_SLEW_SDC=$(3) \
	    DATA_SLEW_LIMIT=$(DATA_SLEW_LIMIT) DATA_SLEW_REPORT=$(4)/data_slews.txt \
	    $(LAYOUT) scripts/data_slews.tcl >$(5)/data_slews.log 2>&1; \
	status=$$?; \
	sed -n '1,/over the limit on/p; /^FAIL/p' $(4)/data_slews.txt 2>/dev/null; \
	[ $$status -eq 0 ] || { tail -n 1 $(5)/data_slews.log; exit 1; }

data-slews: $(VIEWS)/done
	@mkdir -p $(REPORTS) $(LOGS)
	$(call data_slews,$(BUILD_DIR),$(VIEWS),$(FUNC_SDC),$(REPORTS),$(LOGS))

data-slews-bad-input: $(VIEWS)/done
	@rm -rf $(DATA_SLEW_BAD)
	@mkdir -p $(DATA_SLEW_BAD)
	$(EXPECT_FAIL) $(DATA_SLEW_BAD)/limit.log "nets over the data slew limit of 0.300 ns" -- \
	    env DATA_SLEW_DATABASE=$(BUILD_DIR)/final.odb DATA_SLEW_SPEF=$(VIEWS)/conc_slow.spef DATA_SLEW_SDC=$(FUNC_SDC) \
	    DATA_SLEW_LIMIT=0.3 DATA_SLEW_REPORT=$(DATA_SLEW_BAD)/limit.txt $(LAYOUT) scripts/data_slews.tcl
	python3 scripts/spef_drop_net.py $(VIEWS)/conc_slow.spef $(DATA_SLEW_BAD)/conc_slow.spef "frame_data[0]"
	$(EXPECT_FAIL) $(DATA_SLEW_BAD)/dropped_net.log "net frame_data[0] has no parasitics" -- \
	    env DATA_SLEW_DATABASE=$(BUILD_DIR)/final.odb DATA_SLEW_SPEF=$(DATA_SLEW_BAD)/conc_slow.spef DATA_SLEW_SDC=$(FUNC_SDC) \
	    DATA_SLEW_LIMIT=2.5 DATA_SLEW_REPORT=$(DATA_SLEW_BAD)/dropped_net.txt $(LAYOUT) scripts/data_slews.tcl

# Cells that each layout step adds, removes or resizes, from the stages'
# cell snapshots, with the added buffers by region (channels, their mouths
# and the rest); eco-cell-causes goes on through the ECO's steps
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef

.PHONY: cell-causes

cell-causes: $(BUILD_DIR)/9_eco.odb
	python3 scripts/cell_causes.py --out $(REPORTS)/cell_causes.txt $(CELL_LEFS) -- $(REPORTS)/cells

# Spare reach: each register's distance to the nearest spare of each kind on
# the routed DEF, against SPARE_REACH_LIMIT (um), and the same script failing
# on a copy of the DEF without its a22oi_1 spares
SPARE_REACH_LIMIT := 181
SPARE_REACH_BAD := $(BUILD_DIR)/bad_inputs/spare_reach
# DEF, report
spare_reach = python3 scripts/spare_reach.py --def $(1) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    --settings flow/settings.tcl --limit $(SPARE_REACH_LIMIT) --report $(2)

.PHONY: spare-reach spare-reach-bad-input

spare-reach: $(BUILD_DIR)/final.def
	@mkdir -p $(REPORTS)
	$(call spare_reach,$<,$(REPORTS)/spare_reach.txt)

spare-reach-bad-input: $(BUILD_DIR)/final.def
	@rm -rf $(SPARE_REACH_BAD)
	@mkdir -p $(SPARE_REACH_BAD)
	python3 scripts/spare_reach_bad_input.py $< $(SPARE_REACH_BAD)/final.def a22oi_1
	$(EXPECT_FAIL) $(SPARE_REACH_BAD)/spare_reach.log "no spare a22oi_1 in" -- \
	    $(call spare_reach,$(SPARE_REACH_BAD)/final.def,$(SPARE_REACH_BAD)/spare_reach.txt)

# Setup gap at the slow corner: sign-off's GAP_COUNT worst setup endpoints,
# each with our routed slack on our nominal extraction, on it times 1.12 (the
# views' slow SPEF) and on sign-off's, the setup times, the worst-slew net,
# and the gap split into the 1.12 capacitance, setup grown with slew and the
# rest; a table and a report in GAP_REPORT, the log beside them. It fails on a
# missing SPEF, net or endpoint, or a sign-off column off report.json's worst
# by over 2 ps. eco-setup-gap does the ECO revision; the bad inputs are a
# nominal SPEF without the worst row's worst-slew net and a report.json copy
# with its figure 10 ps off.
# e.g. make setup-gap GAP_REPORT=/tmp/gap GAP_COUNT=20
GAP_REPORT := $(REPORTS)
GAP_COUNT := 50
GAP_BAD := $(BUILD_DIR)/bad_inputs/setup_gap
GAP_JSON_KEY := setup_slack_func_slow_1p08V_125C_ns
# level, build folder, sign-off run, SDC, nominal SPEF
setup_gap = mkdir -p $(GAP_REPORT) && \
	GAP_LEVEL=$(1) GAP_DATABASE=$(2)/final.odb GAP_RUN=$(3) GAP_SDC=$(4) GAP_NOMINAL_SPEF=$(5) \
	    GAP_SCALED_SPEF=$(2)/views/conc_slow.spef GAP_COUNT=$(GAP_COUNT) GAP_REPORT=$(GAP_REPORT) \
	    $(LAYOUT) scripts/setup_gap.tcl >$(GAP_REPORT)/setup_gap_$(1).log 2>&1 \
	    || { tail -n 12 $(GAP_REPORT)/setup_gap_$(1).log; exit 1; }; \
	cat $(GAP_REPORT)/setup_gap_$(1).txt
gap_settings = GAP_LEVEL=$(LEVEL) GAP_DATABASE=$(BUILD_DIR)/final.odb GAP_RUN=$(SIGNOFF_RUN) GAP_SDC=$(FUNC_SDC) \
    GAP_SCALED_SPEF=$(VIEWS)/conc_slow.spef GAP_COUNT=$(GAP_COUNT)

.PHONY: setup-gap eco-setup-gap setup-gap-bad-input

setup-gap:
	$(call setup_gap,$(LEVEL),$(BUILD_DIR),$(SIGNOFF_RUN),$(FUNC_SDC),$(BUILD_DIR)/9_eco.spef)

# The ECO's nominal SPEF is the one that its last routed timing wrote (eco/eco.tcl).
eco-setup-gap:
	$(call setup_gap,conc_eco,$(ECO_BUILD_DIR),$(ECO_SIGNOFF_RUN),eco/conc_func.sdc,$(ECO_BUILD_DIR)/final.spef)

setup-gap-bad-input:
	@test -f $(GAP_REPORT)/setup_gap_$(LEVEL).tsv || $(MAKE) setup-gap
	@rm -rf $(GAP_BAD)
	@mkdir -p $(GAP_BAD)
	python3 scripts/spef_drop_net.py $(BUILD_DIR)/9_eco.spef $(GAP_BAD)/nominal.spef \
	    "$$(awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "net") column = i } NR == 2 { print $$column }' \
	    $(GAP_REPORT)/setup_gap_$(LEVEL).tsv)"
	$(EXPECT_FAIL) $(GAP_BAD)/dropped_net.log "has no parasitics in $(GAP_BAD)/nominal.spef" -- \
	    env $(gap_settings) GAP_NOMINAL_SPEF=$(GAP_BAD)/nominal.spef GAP_REPORT=$(GAP_BAD)/dropped_net \
	    $(LAYOUT) scripts/setup_gap.tcl
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"][sys.argv[3]] += 0.010; \
	    json.dump(report, open(sys.argv[2], "w"), indent=4)' $(SIGNOFF_RUN)/report.json $(GAP_BAD)/report.json $(GAP_JSON_KEY)
	$(EXPECT_FAIL) $(GAP_BAD)/report_json.log "differs from report.json's" -- \
	    env $(gap_settings) GAP_NOMINAL_SPEF=$(BUILD_DIR)/9_eco.spef GAP_SIGNOFF_JSON=$(GAP_BAD)/report.json \
	    GAP_REPORT=$(GAP_BAD)/report_json $(LAYOUT) scripts/setup_gap.tcl

# Cells at the stream and frame ports at the fast corner, failing on a delay
# cell at a frame pin or on more than PORT_MAX_DELAY_PINS stream pins with a
# delay cell, and the same script failing on a copy of the DEF with one frame
# pin buffer made a delay cell, and on one with a stream pin's first cell made
# a delay cell against a limit of none
PORT_BAD := $(BUILD_DIR)/bad_inputs/port_cells
PORT_MAX_DELAY_PINS := 26

port-cells: $(VIEWS)/done
	@mkdir -p $(REPORTS)
	PORT_DATABASE=$(BUILD_DIR)/final.odb PORT_SPEF=$(VIEWS)/conc_fast.spef PORT_REPORT=$(REPORTS)/port_cells.txt \
	    PORT_MAX_DELAY_PINS=$(PORT_MAX_DELAY_PINS) \
	    $(LAYOUT) scripts/port_cells.tcl >$(LOGS)/port_cells.log 2>&1 || { tail -n 8 $(LOGS)/port_cells.log; exit 1; }
	@cat $(REPORTS)/port_cells.txt

port-cells-bad-input: $(VIEWS)/done
	@rm -rf $(PORT_BAD)
	@mkdir -p $(PORT_BAD)
	python3 scripts/def_swap_master.py $(BUILD_DIR)/final.def $(PORT_BAD)/final.def "frame_data[0]" sg13g2_dlygate4sd2_1
	$(EXPECT_FAIL) $(PORT_BAD)/port_cells.log "drives frame_data[0]" -- \
	    env PORT_DEF=$(PORT_BAD)/final.def PORT_SPEF=$(VIEWS)/conc_fast.spef PORT_REPORT=$(PORT_BAD)/port_cells.txt \
	    $(LAYOUT) scripts/port_cells.tcl
	python3 scripts/def_swap_master.py $(BUILD_DIR)/final.def $(PORT_BAD)/stream.def "stream0_data[0]" sg13g2_dlygate4sd1_1 load
	$(EXPECT_FAIL) $(PORT_BAD)/port_cells_stream.log "stream pins reach their registers through a delay cell" -- \
	    env PORT_DEF=$(PORT_BAD)/stream.def PORT_SPEF=$(VIEWS)/conc_fast.spef PORT_REPORT=$(PORT_BAD)/port_cells_stream.txt \
	    PORT_MAX_DELAY_PINS=0 $(LAYOUT) scripts/port_cells.tcl

# Netlist of a layout database
$(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb FORCE
	DATABASE=$< NETLIST=$@ STAMP_VERSION="$(LAYOUT_VERSION)" $(STAMP) $@ $(LOGS)/$*_netlist.log \
	    $< scripts/write_netlist.tcl -- $(LAYOUT) scripts/write_netlist.tcl

# Equivalence
# The last netlist of the CI flow against the RTL; equiv-synth does the same for synthesis alone.
equiv: $(BUILD_DIR)/equiv/result
$(BUILD_DIR)/equiv/result: $(EQUIV_NETLIST) $(BUILD_DIR)/1_synth.v FORCE
	STAMP_VERSION="$(EQUIVALENCE_VERSION)" $(STAMP) $@ $(LOGS)/equiv.log \
	    $< $(BUILD_DIR)/1_synth.v design.json $(RTL_FILES) tools/equiv.sh tools/equiv.yaml.in scripts/drop_ports.py -- \
	    $(EQUIVALENCE) $< $(BUILD_DIR)/equiv $(BUILD_DIR)/1_synth.stages $(RTL_FILES)

equiv-synth: $(BUILD_DIR)/equiv_synth/result
$(BUILD_DIR)/equiv_synth/result: $(BUILD_DIR)/1_synth.v FORCE
	STAMP_VERSION="$(EQUIVALENCE_VERSION)" $(STAMP) $@ $(LOGS)/equiv_synth.log \
	    $< design.json $(RTL_FILES) tools/equiv.sh tools/equiv.yaml.in scripts/drop_ports.py -- \
	    $(EQUIVALENCE) $< $(BUILD_DIR)/equiv_synth $(BUILD_DIR)/1_synth.stages $(RTL_FILES)

# Sign-off
early: $(BUILD_DIR)/4_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS)

# Four-state simulation of one bench run, e.g. make sim TEST=packets SEED=2
TEST := workload
SEED := 1
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

sim:
	$(call simulate,conc_tb,$(SEED),$(CELL_MODELS),$(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) +test=$(TEST))

check-floorplan: $(BUILD_DIR)/4_global_place.odb
	FRAME_EDGE=$(FRAME_PIN_EDGE) $(LAYOUT) scripts/check_floorplan.tcl

# Own checks
# Each writes its log to VERIFICATION_DIR and passes only on the pass line that its testbench prints.
VERIFICATION_DIR := $(if $(filter conc,$(LEVEL)),build/verification,$(BUILD_DIR)/verification)
EXPECT_PASS := scripts/expect_pass.sh

.PHONY: scan-sim xcheck latency

# Scan shift through every chain of the stitched netlist, e.g. make scan-sim SCAN_NETLIST=build/conc/6_place.v
SCAN_NETLIST := $(firstword $(wildcard $(BUILD_DIR)/final.v) $(BUILD_DIR)/6_place.v)
SCAN_CHAINS := $(BUILD_DIR)/5_scan_chains.txt

scan-sim:
	@test -f $(SCAN_NETLIST) || { echo "no stitched netlist: $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(VERIFICATION_DIR)/scan
	tclsh scripts/scan_probes.tcl $(SCAN_CHAINS) $(VERIFICATION_DIR)/scan/scan_chains.sv
	$(EXPECT_PASS) $(VERIFICATION_DIR)/scan/scan_sim.log "SCAN PASS" -- \
	    $(call simulate_netlist,scan_tb,1,$(CELL_MODELS),$(SRAM_MODELS) $(SCAN_NETLIST) \
	    $(VERIFICATION_DIR)/scan/scan_chains.sv tests/scan/scan_tb.sv)

# Outputs known after each reset, from an all-unknown start
xcheck:
	$(EXPECT_PASS) $(VERIFICATION_DIR)/xcheck/xcheck.log "XCHECK PASS" -- \
	    $(call simulate,xcheck_tb,1,$(CELL_MODELS),$(SRAM_MODELS) $(RTL_FILES) tests/xcheck/xcheck_tb.sv)

# Aligned read to stub frame, against the specification's limit in core cycles
LATENCY_LIMIT := 9

latency:
	$(EXPECT_PASS) $(VERIFICATION_DIR)/latency/latency.log "LATENCY PASS" -- \
	    $(call simulate,latency_tb,1,$(CELL_MODELS),$(SRAM_MODELS) $(RTL_FILES) tests/latency/latency_tb.sv +limit=$(LATENCY_LIMIT))

# Worst setup and hold slack of each port group at the slow and fast corners,
# on the layout and parasitics of the last sign-off run, with the base
# constraints and, as a preview, with the ECO's functional constraints; for
# the 150 MHz grade, with its own.
SIGNOFF_RUN := build/signoff/$(LEVEL)
PORT_SLACK_SDC := $(if $(filter conc,$(LEVEL)),constraints/conc_func.sdc eco/conc_func.sdc,$(FUNC_SDC))
PORT_CORNERS := slow_1p08V_125C fast_1p32V_m40C

port-slack:
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/port_slack.txt
	for sdc in $(PORT_SLACK_SDC); do \
	    for corner in $(PORT_CORNERS); do \
	        echo "== $$sdc" >>$(REPORTS)/port_slack.txt; \
	        PORT_RUN=$(SIGNOFF_RUN) PORT_CORNER=$$corner PORT_SDC=$$sdc \
	            openroad -no_splash -exit scripts/port_slack.tcl >$(LOGS)/port_slack.log 2>&1 || { tail -5 $(LOGS)/port_slack.log; exit 1; }; \
	        sed -n '/^corner/,$$p' $(LOGS)/port_slack.log | grep -v WARNING >>$(REPORTS)/port_slack.txt; \
	    done; \
	done
	@cat $(REPORTS)/port_slack.txt

# Power of the last sign-off run by unit and kind of cell, with the charge at
# a clock edge, and the same script failing on damaged copies of its report
POWER_LIBERTY := $(PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PLATFORM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_BAD := $(BUILD_DIR)/bad_inputs/power

power-budget:
	@mkdir -p $(REPORTS)
	python3 scripts/power_budget.py $(SIGNOFF_RUN) $(POWER_LIBERTY) --charge --flops $(REPORTS)/power_flops.tsv \
	    >$(REPORTS)/power_budget.txt || { cat $(REPORTS)/power_budget.txt; exit 1; }
	@cat $(REPORTS)/power_budget.txt

power-budget-bad-inputs:
	@rm -rf $(POWER_BAD)
	@for case in missing truncated unparsed dropped; do \
	    mkdir -p $(POWER_BAD)/$$case/power; \
	    ln -s $(abspath $(SIGNOFF_RUN))/layout $(abspath $(SIGNOFF_RUN))/report.json $(abspath $(SIGNOFF_RUN))/activity $(POWER_BAD)/$$case/; \
	done
	sed '5s/\t[^\t]*$$//' $(SIGNOFF_RUN)/power/instances.tsv >$(POWER_BAD)/truncated/power/instances.tsv
	sed '5s/\t[^\t]*$$/\t0.0x1/' $(SIGNOFF_RUN)/power/instances.tsv >$(POWER_BAD)/unparsed/power/instances.tsv
	awk -F'\t' '$$2 !~ /^RM_/ || dropped++' $(SIGNOFF_RUN)/power/instances.tsv >$(POWER_BAD)/dropped/power/instances.tsv
	$(EXPECT_FAIL) $(POWER_BAD)/missing.log "no per-instance report" -- \
	    python3 scripts/power_budget.py $(POWER_BAD)/missing $(POWER_LIBERTY)
	$(EXPECT_FAIL) $(POWER_BAD)/truncated.log ":5: 5 fields" -- \
	    python3 scripts/power_budget.py $(POWER_BAD)/truncated $(POWER_LIBERTY)
	$(EXPECT_FAIL) $(POWER_BAD)/unparsed.log ":5: unparsed value" -- \
	    python3 scripts/power_budget.py $(POWER_BAD)/unparsed $(POWER_LIBERTY)
	$(EXPECT_FAIL) $(POWER_BAD)/dropped.log "report.json gives" -- \
	    python3 scripts/power_budget.py $(POWER_BAD)/dropped $(POWER_LIBERTY)

# Port slack through each corner's hand-off view against flat timing of the
# sign-off run's layout and parasitics, both with the views' model SDC
VIEW_ARCS_CORNERS := slow fast

view-arcs: $(VIEWS)/done
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/view_arcs.txt
	for corner in $(VIEW_ARCS_CORNERS); do \
	    ARCS_CORNER=$$corner ARCS_VIEWS=$(VIEWS) ARCS_RUN=$(SIGNOFF_RUN) ARCS_WORK=$(BUILD_DIR)/view_arcs \
	        $(LAYOUT) scripts/view_arcs.tcl >$(LOGS)/view_arcs_$$corner.log 2>&1 || { tail -5 $(LOGS)/view_arcs_$$corner.log; exit 1; }; \
	    sed -n '/^corner/,$$p' $(LOGS)/view_arcs_$$corner.log >>$(REPORTS)/view_arcs.txt; \
	done
	@cat $(REPORTS)/view_arcs.txt

# The whole flow from an empty build folder, then the sign-off command and our
# own checks on that same build. Each runs even when another fails.
# SIGNOFF_FLAGS=--record records a passing run. The layout keeps THREADS, so
# that it repeats exactly, and the sign-off command runs SIGNOFF_JOBS checks
# side by side.
SIGNOFF_FLAGS :=
SIGNOFF_JOBS := 10
signoff:
	$(MAKE) clean
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) LEVEL=conc_150 signoff-base || status=1; \
	exit $$status

signoff-base:
	$(MAKE) views
	status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) port-slack || status=1; \
	$(MAKE) view-arcs || status=1; \
	$(MAKE) power-budget power-budget-bad-inputs || status=1; \
	$(CLOCK_REPORT) || status=1; \
	$(MAKE) -k reset-report reset-report-bad-inputs || status=1; \
	$(MAKE) -k port-cells port-cells-bad-input || status=1; \
	$(MAKE) sram-margins sram-margins-bad-input || status=1; \
	$(MAKE) -k data-slews data-slews-bad-input || status=1; \
	$(MAKE) -k spare-reach spare-reach-bad-input || status=1; \
	$(MAKE) cell-causes || status=1; \
	$(MAKE) -k setup-gap setup-gap-bad-input || status=1; \
	CHECK_DEF=$(BUILD_DIR)/final.def CHECK_ROUTED=1 FRAME_EDGE=$(FRAME_PIN_EDGE) $(LAYOUT) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) -k scan-sim xcheck latency || status=1; \
	exit $$status

# Continuous integration
# Every step runs, also after a failure, so that one landing shows all that is broken.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	    fi; \
	    echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The 150 MHz grade in CI: its bench at its own period, and its flow to global
# placement with the floorplan check and the early sign-off
GRADE_BENCH_CHECKS := lock,design,bench

grade-bench:
	$(MAKE) LEVEL=conc_150 bench BENCH_CHECKS=$(GRADE_BENCH_CHECKS)

grade-global-place grade-early grade-check-floorplan: grade-%:
	$(MAKE) LEVEL=conc_150 $(subst global-place,global_place,$*)

clean:
	rm -rf build/conc build/conc_150 $(ECO_BUILD_DIR)

include eco/eco.mk
