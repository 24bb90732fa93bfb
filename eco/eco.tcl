# ECO on the base revision's routed database: frame pins to the north edge, revised port budgets

source [file join [file dirname [info script]] .. flow read_kit.tcl]

set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/conc"}]
set eco_dir [expr {[info exists ::env(ECO_BUILD_DIR)] ? $::env(ECO_BUILD_DIR) : "build/conc_eco"}]
file mkdir $eco_dir/reports
read_db $base_dir/final.odb
cell_snapshot eco_0_base $eco_dir

set SDC_FILE [file join [file dirname [info script]] conc_func.sdc]
set SHIFT_SDC_FILE [file join [file dirname [info script]] conc_shift.sdc]
set LAYOUT_SDC_FILE $SDC_FILE
source [file join [file dirname [info script]] .. flow read_modes.tcl]

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

signoff_estimates

proc routed_timing {spef_file} {
    extract_routed $::RCX_RULES
    write_spef $spef_file
    read_signoff_spef $spef_file
    report_tns -max
    report_worst_slack -max
    report_worst_slack -min
}

# Clock tree
# Clock nets and the buffers and gates that drive them are marked dont_touch,
# so that neither repair nor routing may size, buffer or remove them.
set clock_nets 0
set clock_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr clock_cells
        }
    }
}
puts "clock tree held: $clock_nets nets, $clock_cells cells"
if {$clock_nets == 0} {
    error "the base database has no clock net"
}

# Master of every base cell, to tell the cells that legalization may move
set base_masters [dict create]
foreach inst [$block getInsts] {
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental -allow_congestion

# Frame pins
# North edge, frame_valid nearest the north-east corner and frame_data[63]
# down to [0] westward, so that the east edge's order turns the corner and the
# top's bus crosses nothing. Pin shape and depth are those of the other
# north-edge pins. The list below is the order proposed to the top, from the
# corner westward; another order from the top changes only this list.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set frame_ports {frame_valid}
for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend frame_ports "frame_data\[$bit\]"
}
set pin_step [expr {$frame_pin_pitch * $track_pitch_x}]
set pin_x [expr {round(($die_width - $pin_corner_keepout) / $track_pitch_x) * $track_pitch_x}]
set pin_y [expr {$die_height - $pin_depth / 2.0}]
set pin_places [dict create]
foreach port $frame_ports {
    if {[$block findBTerm $port] eq "NULL"} {
        error "no port $port"
    }
    place_pin -pin_name $port -layer $IO_PLACER_V -location [list $pin_x $pin_y] -pin_size [list 0.24 $pin_depth]
    dict set pin_places $port $pin_x
    set pin_x [expr {$pin_x - $pin_step}]
}
if {[lindex [dict values $pin_places] end] <= $die_width / 2.0} {
    error "frame pins reach past the middle of the north edge"
}

# Pin buffers
# Each frame port gets a new port buffer under its new pin. The base
# revision's port buffers and hold cells stay where they are and drive the
# wire to it, so that no base cell moves.

# The buffers are wider than the pin pitch, so they take turns between the two
# highest rows that run under the whole pin row.
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set pin_west [expr {round([lindex [dict values $pin_places] end] * $dbu)}]
set pin_east [expr {round([lindex [dict values $pin_places] 0] * $dbu)}]
set rows_under_pins {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $pin_west && [$box xMax] >= $pin_east} {
        lappend rows_under_pins [list [$box yMin] [$row getOrient]]
    }
}
set rows_under_pins [lrange [lsort -integer -decreasing -index 0 $rows_under_pins] 0 1]
if {[llength $rows_under_pins] != 2} {
    error "no two rows run under the frame pins"
}

# A placement region admits only the cells of its own group, so a buffer
# whose place lies in one joins that group.
proc region_group_at {x y} {
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return NULL
}

set new_cells {}
foreach port $frame_ports {
    set port_net [[$block findBTerm $port] getNet]
    set drivers {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "port $port has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]

    set name eco_[string map {\[ _ \] {}} $port]
    set feed_net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    $driver disconnect
    $driver connect $feed_net
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm X] connect $port_net

    # The port net's wire ends at the old pin
    set wire [$port_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }

    lassign [lindex $rows_under_pins [expr {[llength $new_cells] % 2}]] row_y row_orient
    set x [expr {round(([dict get $pin_places $port] - $buffer_width / 2.0) * $dbu)}]
    $buffer setOrient $row_orient
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus PLACED
    set group [region_group_at $x $row_y]
    if {$group ne "NULL"} {
        $group addInst $buffer
    }
    lappend new_cells [$buffer getName]
}
puts "pin buffers added: [llength $new_cells]"

# Legalization of new cells alone
# Every base cell of its base size is LOCKED while the placer runs and PLACED
# again after, so that only new and resized cells move.
proc legalize_new_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::base_masters $name] && [dict get $::base_masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement $::DETAIL_PLACE_MAX_DISPLACEMENT
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

cell_snapshot eco_1_edits $eco_dir
legalize_new_cells
check_placement -verbose
global_route -end_incremental -allow_congestion

detailed_route -output_drc $eco_dir/reports/eco_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 1

filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Repair rounds
# As in the base revision's routed repair, with the clock tree held and only
# the new cells legalized, but with no margin: a round starts only on a
# negative slack, which only the ECO's changes can cause, so that repair
# touches no path that the base revision's sign-off passed.
set eco_setup_margin 0.0
set eco_hold_margin 0.0
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
    routed_timing $eco_dir/eco_round$round.spef
    if {[worst_slack -max] >= $eco_setup_margin && [worst_slack -min] >= $eco_hold_margin} {
        break
    }
    puts "repair round $round"

    remove_fillers
    global_route -start_incremental -allow_congestion
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_last_gasp
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves -skip_last_gasp
    legalize_new_cells
    check_placement -verbose
    global_route -end_incremental -allow_congestion

    detailed_route -output_drc $eco_dir/reports/eco_drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 1

    filler_placement $FILL_CELLS
    global_connect
    check_placement -verbose
}
set antenna_violations [check_antennas -report_file $eco_dir/reports/eco_antenna.rpt]

cell_snapshot eco_2_repaired $eco_dir
write_def $eco_dir/final.def
write_verilog -remove_cells $FILL_CELLS $eco_dir/final.v
write_db $eco_dir/final.odb

# Routed timing under the revised budgets
routed_timing $eco_dir/final.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators

set stream_inputs [get_ports {stream*_valid stream*_data[*]}]
set frame_outputs [get_ports {frame_valid frame_data[*]}]
puts [format "%-10s %-6s %14s %14s" scene check "stream inputs" "frame outputs"]
foreach scene {slow fast} {
    foreach check {max min} {
        set slacks {}
        foreach {side ports} [list -from $stream_inputs -to $frame_outputs] {
            set ends [find_timing_paths $side $ports -path_delay $check -scenes $scene -group_path_count 1]
            set worst Inf
            foreach end $ends {
                set worst [expr {min($worst, [get_property $end slack])}]
            }
            lappend slacks $worst
        }
        puts [format "%-10s %-6s %14.3f %14.3f" $scene [expr {$check eq "max" ? "setup" : "hold"}] {*}$slacks]
    }
}
report_checks -path_delay max -to $frame_outputs -scenes slow -format full_clock_expanded
report_checks -path_delay max -from $stream_inputs -scenes slow -format full_clock_expanded
report_checks -path_delay min -to $frame_outputs -scenes fast -format full_clock_expanded
report_checks -path_delay min -from $stream_inputs -scenes fast -format full_clock_expanded
report_design_area
puts "antenna violations: $antenna_violations"
