# Timing repair on the routed layout, with an incremental route

source [file join [file dirname [info script]] read_kit.tcl]
read_db $BUILD_DIR/8_route.odb
source [file join [file dirname [info script]] read_modes.tcl]

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

signoff_estimates

proc routed_timing {spef_file} {
    extract_routed $::RCX_RULES
    write_spef $spef_file
    read_signoff_spef $spef_file
    report_tns -max
    report_worst_slack -max
    report_worst_slack -min
}

# Nets over a slew limit at sign-off's corners, with the design rule margin
# of the routed layout. The limits are the Liberty's and, for data, the
# functional constraints' transition limit. A weak gate on a long net passed
# at the nominal extraction and failed sign-off's slew check by 25 ps in the
# 150 MHz grade.
proc slew_violations {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set nets {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> pin slack]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            if {[llength $net] == 1} {
                lappend nets [get_full_name $net]
            }
        }
    }
    return [lsort -unique $nets]
}

# Port cells
# The stream input buffers and the frame output buffers keep their masters
# through the routed hold repair, which otherwise pads every endpoint that
# meets hold narrowly and made delay cells of 20 frame pin buffers in a
# preview base layout, where the frame ports met hold by 0.04 ns at
# sign-off's fast corner. A port that misses hold still takes cells
# elsewhere on its path.
proc hold_port_cells {held} {
    global held_port_cells
    if {!$held} {
        foreach inst $held_port_cells {
            $inst setDoNotTouch 0
        }
        puts "port cells released: [llength $held_port_cells]"
        return
    }
    set held_port_cells {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![regexp {^(stream|frame_)} [$bterm getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held_port_cells $inst
            }
        }
    }
    puts "port cells held: [llength $held_port_cells]"
}

# Repair rounds
# A round repairs hold, then setup, places the new cells and routes the nets
# that they touch. Rounds end once both margins are met.
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
    routed_timing $BUILD_DIR/9_eco_round$round.spef
    set slew_nets [slew_violations]
    if {[worst_slack -max] >= $ECO_SETUP_SLACK_MARGIN && [worst_slack -min] >= $ECO_HOLD_SLACK_MARGIN
        && [llength $slew_nets] == 0} {
        break
    }
    puts "repair round $round: [llength $slew_nets] nets over a slew limit, [join $slew_nets {, }]"

    remove_fillers
    global_route -start_incremental -allow_congestion
    hold_test_trees 1
    repair_design -slew_margin $ECO_DESIGN_RULE_MARGIN -cap_margin $ECO_DESIGN_RULE_MARGIN
    cell_snapshot 9_round${round}a_design_repair
    port_hold_credit [expr {$ECO_HOLD_SLACK_MARGIN - $PORT_HOLD_MARGIN}]
    hold_port_cells 1
    repair_timing -hold -hold_margin $ECO_HOLD_SLACK_MARGIN
    hold_port_cells 0
    cell_snapshot 9_round${round}b_hold_repair
    port_hold_credit 0
    repair_timing -setup -setup_margin $ECO_SETUP_SLACK_MARGIN -skip_pin_swap
    cell_snapshot 9_round${round}c_setup_repair
    hold_test_trees 0
    join_regions
    detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
    check_placement -verbose
    global_route -end_incremental -allow_congestion

    detailed_route -output_drc $BUILD_DIR/reports/9_eco_drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 1

    filler_placement $FILL_CELLS
    global_connect
    check_placement -verbose
}
set antenna_violations [check_antennas -report_file $BUILD_DIR/reports/9_antenna.rpt]

cell_snapshot 9z_routed
write_db $BUILD_DIR/9_eco.odb
write_def $BUILD_DIR/9_eco.def
write_verilog -remove_cells $FILL_CELLS $BUILD_DIR/9_eco.v
foreach suffix {odb def v} {
    file copy -force $BUILD_DIR/9_eco.$suffix $BUILD_DIR/final.$suffix
}

# Repaired timing
routed_timing $BUILD_DIR/9_eco.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded
report_design_area
puts "antenna violations: $antenna_violations"
