# Clock trees and the timing repair that follows them

source [file join [file dirname [info script]] read_kit.tcl]
read_db $BUILD_DIR/6_place.odb
read_sdc -mode func $LAYOUT_SDC_FILE

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Output buffers
# The frame registers drive their ports through a buffer of their own.
buffer_ports -outputs
cell_snapshot 7a_output_buffers

# Clock gates
source [file join [file dirname [info script]] clock_gates.tcl]
cell_snapshot 7b_clock_gates
join_regions
detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT

# Trees
# Built for balance alone: with the data paths in view the builder clocked
# the SRAMs up to 0.5 ns before the flip-flops. The builder aims at the clock
# paths' slew limit, and the library's alone left 177 ps at clock pins at the
# typical corner, where sign-off allows 150 ps.
set_max_transition $CTS_CLOCK_SLEW -clock_path [all_clocks]
source [file join [file dirname [info script]] clock_trunk.tcl]
estimate_parasitics -placement
source $::env(LAYOUT_HOOKS)/clock_tree.tcl
build_clock_tree $CTS_BUF_LIST $CTS_CLUSTER_SIZE $CTS_MAX_SKEW
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
cell_snapshot 7c_clock_trees

# Port budgets
# The SDC puts the port delays at the registers' mean clock arrival once the
# tree is built, so it is read again now, together with shift mode.
source [file join [file dirname [info script]] read_modes.tcl]

estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Setup and hold
# The test controls are constants in both modes, so timing repair sees no
# slew on their trees. Free to, it took the scan enable tree that design-rule
# repair built at placement down to chains of rebuffer cells, whose longest
# net had 3.2 ns of slew at sign-off against the library's 2.5 ns. Their
# trees are held during the repair.
# Setup repair changes only the failing paths, and the slack beyond the
# level's aim on the placement estimate, which reads lower than sign-off,
# goes back to area. Sizing every cell together whenever the worst path read
# under about 0.1 ns swung the cell area by up to 10,000 um2 between preview
# layouts that differed only in their spare cells.
hold_test_trees 1
source $::env(LAYOUT_HOOKS)/repair.tcl
repair_setup_failing $SETUP_SLACK_MARGIN
repair_timing -recover_power 100 -setup_margin $SIGNOFF_SETUP_AIM
cell_snapshot 7d_setup_repair
port_hold_credit [expr {$HOLD_SLACK_MARGIN - $PORT_HOLD_MARGIN}]
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
cell_snapshot 7e_hold_repair
port_hold_credit 0
hold_test_trees 0

# Input buffers
# Inputs that still meet logic directly get a buffer now. The stream inputs
# already have their hold delay cells: buffered before the hold repair as
# well, they crowded the stream gap to 192% of its routing capacity.
set block [ord::get_db_block]
set held_ports [list $scan_enable_port test_mode]
set buffered 0
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$name in $held_ports || $net eq "NULL"} {
        continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
        if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer_cell \
            -buffer_name input_buffer -net_name input_net
        incr buffered
        # A stream pin's buffer stands among its registers in the strip, so
        # that one wire per pin crosses from the pins to the strip. Left by
        # its pin, it drove the low and high half registers by two wires each
        # through the mouth of the stream gap, 140% of its tracks.
        if {[string match stream* $name]} {
            set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
            set sum_x 0.0
            set sum_y 0.0
            set loads 0
            foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
                if {[$iterm getInst] ne $buffer} {
                    lassign [[$iterm getInst] getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr loads
                }
            }
            if {$loads > 0} {
                $buffer setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
                $buffer setPlacementStatus PLACED
            }
        }
    }
}
puts "input buffers: $buffered"
cell_snapshot 7f_input_buffers

# Legal placement
join_regions
detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
check_placement -verbose

# Timing with the tree
estimate_parasitics -placement
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded
report_design_area

write_db $BUILD_DIR/7_cts.odb
write_def $BUILD_DIR/7_cts.def
