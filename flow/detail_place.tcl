# Design repair and detailed placement

source [file join [file dirname [info script]] read_kit.tcl]
read_db $BUILD_DIR/5_scan.odb
read_sdc $SDC_FILE

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Local tie cells
# Every load of a tie cell gets its own, next to it. The constant nets were
# kept whole until now.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Slew, capacitance and fanout
# The chains add a load to every Q, and scan_en and the resets need trees.
# Sign-off takes the extracted capacitance 12% up at the slow corner, and
# repaired just to the library's limit the scan_en leaves in channel 1 then
# reached 2.63 ns of slew against 2.51, so the repair keeps a margin.
estimate_parasitics -placement
repair_design -slew_margin $DESIGN_RULE_MARGIN -cap_margin $DESIGN_RULE_MARGIN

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
