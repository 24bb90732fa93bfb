# Global and detailed routing, antenna repair and fill

source [file join [file dirname [info script]] read_kit.tcl]
read_db $BUILD_DIR/7_cts.odb
source [file join [file dirname [info script]] read_modes.tcl]
signoff_estimates

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $BUILD_DIR/reports

# Global route
# The mouths of channels 1 and 2 stay above the adjusted track count (about
# 2,000 tracks over 0.7% of the die), though every edge there still has free
# tracks. Detailed routing closes them, so the route goes on with that
# overflow and the router's own check decides.
global_route -congestion_report_file $BUILD_DIR/reports/8_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_tns -max
report_worst_slack -max
report_worst_slack -min

# Design and setup repair on global routes
# Hold is left alone here: on global routes the clock nets read up to 0.7 ns
# later than once routed, and hold repair then added 1,745 cells that the
# routed layout did not need. Slews are repaired at sign-off's capacitance
# before detailed routing, since the setup repair now changes only failing
# paths and no longer clears them on the way.
global_route -start_incremental
hold_test_trees 1
repair_design -slew_margin $ECO_DESIGN_RULE_MARGIN -cap_margin $ECO_DESIGN_RULE_MARGIN
source $::env(LAYOUT_HOOKS)/repair.tcl
repair_setup_failing $ROUTE_SETUP_SLACK_MARGIN
cell_snapshot 8a_setup_repair
hold_test_trees 0
join_regions
detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
global_route -end_incremental -congestion_report_file $BUILD_DIR/reports/8_congestion_repaired.rpt

estimate_parasitics -global_routing
report_tns -max
report_worst_slack -max

# Antennas
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_RATIO_MARGIN
cell_snapshot 8b_antennas

# Decoupling
# The kit's decap cells are placed ahead of detailed routing, which then
# keeps its Metal1 clear of them. Added later as fill, they break rule M1.b.
# The rows under the frame pins of the ECO revision, on the north edge's east
# half, stay free of them for the pin buffers that the ECO adds there.
source [file join [file dirname [info script]] decap.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set frame_span [expr {$pin_corner_keepout + 65 * $frame_pin_pitch * $track_pitch_x + $decap_keepout_margin}]
set core_north [expr {$die_height - $core_margin_y}]
set keepout [odb::dbBlockage_create $block \
    [expr {round(($die_width - $frame_span) * $dbu)}] [expr {round(($core_north - $decap_keepout_depth) * $dbu)}] \
    [expr {round(($die_width - $core_margin_x) * $dbu)}] [expr {round($core_north * $dbu)}]]
place_decaps $BUILD_DIR/reports/8_decap.rpt
cell_snapshot 8c_decap
odb::dbBlockage_destroy $keepout
check_placement -verbose

# Detailed route
detailed_route -output_drc $BUILD_DIR/reports/8_route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 1
cell_snapshot 8d_detailed_route

set antenna_violations [check_antennas -report_file $BUILD_DIR/reports/8_antenna.rpt]

# Fill
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_db $BUILD_DIR/8_route.odb
write_def $BUILD_DIR/8_route.def
write_verilog -remove_cells $FILL_CELLS $BUILD_DIR/8_route.v

# Routed timing
extract_routed $RCX_RULES
write_spef $BUILD_DIR/8_route.spef
read_signoff_spef $BUILD_DIR/8_route.spef
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded
report_design_area
puts "antenna violations: $antenna_violations"
