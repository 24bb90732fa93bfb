# Design repair and detailed placement

source [file join [file dirname [info script]] read_kit.tcl]
read_db $BUILD_DIR/5_scan.odb
read_sdc $LAYOUT_SDC_FILE

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Local tie cells
# Every load of a tie cell gets its own, next to it. The constant nets were
# kept whole until now.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
cell_snapshot 6a_tie_cells

# Reset trees, before design-rule repair, which then leaves them alone
source [file join [file dirname [info script]] reset_tree.tcl]
file mkdir $BUILD_DIR/reports
build_reset_trees $BUILD_DIR/reports/6_reset_trees.rpt
cell_snapshot 6b_reset_trees

# Slew, capacitance and fanout
# The chains add a load to every Q. Sign-off takes the extracted capacitance
# 12% up at the slow corner, so the repair keeps a margin under the library's
# limits. The test controls are constants in both modes, and a constant net
# gets no design-rule repair, so their case analysis is lifted for it: sign-off
# judges their slew too. The scan_en tree, built above, is held and left as
# it stands.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $DESIGN_RULE_MARGIN -cap_margin $DESIGN_RULE_MARGIN
set_case_analysis 0 [get_ports {scan_en test_mode}]
cell_snapshot 6c_design_repair

# Spare cells
source [file join [file dirname [info script]] spares.tcl]
place_spares $BUILD_DIR/reports/6_spares.rpt
cell_snapshot 6d_spares

# Legal placement
join_regions
detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
optimize_mirroring
check_placement -verbose

# Placed timing
estimate_parasitics -placement
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded
report_design_area

write_db $BUILD_DIR/6_place.odb
write_def $BUILD_DIR/6_place.def
write_verilog $BUILD_DIR/6_place.v
