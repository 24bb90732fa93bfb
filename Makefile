TOP := conc
.DEFAULT_GOAL := all
BUILD_DIR := build/conc
export BUILD_DIR

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SDC_FILES := constraints/conc_func.sdc constraints/conc_shift.sdc
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
UNIT_LIBERTY := $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

STAGE_SCRIPTS := flow/floorplan.tcl flow/pdn.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl
FLOW_SETTINGS := $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl))
STAMP := scripts/stamp.sh
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports

CI_STEPS := tools bench synth floorplan pdn global_place equiv early check-floorplan
BENCH_CHECKS := lock,design,bench
EQUIV_NETLIST := $(BUILD_DIR)/4_global_place.v
EARLY_DEF := $(BUILD_DIR)/4_global_place.def

.PHONY: all ci synth floorplan pdn global_place scan place equiv equiv-synth early check-floorplan bench sim signoff clean FORCE

all: place

# Synthesis
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: FORCE
	STAMP_VERSION="$(SYNTHESIS_VERSION)" $(STAMP) $@ $(LOGS)/1_synth.log \
	    design.json $(RTL_FILES) constraints/conc_func.sdc tools/synth.tcl $(UNIT_LIBERTY) -- \
	    $(SYNTHESIS) $(TOP) $@ $(BUILD_DIR)/1_synth.stages constraints/conc_func.sdc $(RTL_FILES)
	@mkdir -p $(REPORTS)
	python3 scripts/unit_cells.py $@ $(UNIT_LIBERTY) >$(REPORTS)/1_synth_units.txt
	@cat $(REPORTS)/1_synth_units.txt

# Layout stages
# Each stage reads the one before it from BUILD_DIR and is redone when that, its script, the flow's
# settings or the constraints read differently.
define layout_stage
	STAMP_VERSION="$(LAYOUT_VERSION)" $(STAMP) $@ $(LOGS)/$(notdir $(basename $@)).log \
	    $< flow/$(1).tcl $(FLOW_SETTINGS) $(SDC_FILES) -- \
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
	signoff run signoff/conc.toml --early $(EARLY_DEF)

bench:
	signoff run signoff/conc.toml --only $(BENCH_CHECKS)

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
	$(LAYOUT) scripts/check_floorplan.tcl

signoff: place
	signoff run signoff/conc.toml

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

clean:
	rm -rf $(BUILD_DIR)
