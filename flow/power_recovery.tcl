# Power recovery on the routed layout, with an incremental route

source [file join [file dirname [info script]] read_kit.tcl]
read_db $BUILD_DIR/9_eco.odb
source [file join [file dirname [info script]] read_modes.tcl]

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $BUILD_DIR/reports
set block [ord::get_db_block]

# Corner parasitics
# Each corner is timed on the nominal extraction with sign-off's capacitance
# factor, as the hand-off views are. On the nominal extraction alone, a
# downsized inverter driving 238 fF into an SRAM address register read
# 0.375 ns more setup slack than sign-off gave it, where the gap on the
# release layouts had been 0.17 ns.
proc read_corner_parasitics {spef_file prefix} {
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set scaled_file ${prefix}_$corner.spef
        set nominal [open $spef_file]
        set scaled [open $scaled_file w]
        while {[gets $nominal line] >= 0 && ![regexp {^\*C_UNIT (\S+) (\S+)} $line -> unit_value unit]} {
            puts $scaled $line
        }
        if {![info exists unit]} {
            error "no *C_UNIT line in $spef_file"
        }
        puts $scaled "*C_UNIT [format %g [expr {$unit_value * $factor}]] $unit"
        fcopy $nominal $scaled
        close $nominal
        close $scaled
        read_spef -corner $corner $scaled_file
        read_spef -corner shift_$corner $scaled_file
    }
}

# Worst slack in each mode at the slow and fast corners
proc recovery_figures {} {
    set figures {}
    foreach scene {slow fast shift_slow shift_fast} {
        lappend figures [format %.3f [worst_slack -max -scene $scene]] [format %.3f [worst_slack -min -scene $scene]]
    }
    return $figures
}

# Held cells
# The clock trees, the spare cells, the drivers of the SRAMs' inputs and the
# cells on the stream and frame port paths keep their masters, and the test
# control trees are held as in the repairs. A clock tree is traced from its
# port through buffers, inverters and clock gates. The SRAMs' inputs have a
# tighter slew limit than the cells' (0.595 ns at the slow corner), and the
# downsizing took an address pin to 0.386 ns, past the 0.357 ns that the
# repairs aim under. The ECO revision starts from this layout and tightens
# the stream and frame budgets by up to 1 ns, so the slack of their paths is
# left to it.
set clock_nets {}
set clock_cells {}
set nets {}
foreach port [list $scan_core_clock $scan_bunch_clock] {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net in $clock_nets} {
        continue
    }
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gate [expr {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"}]
        if {![$iterm isInputSignal] || !($gate || [regexp {^sg13g2_(buf|inv)_} [$master getName]])} {
            continue
        }
        lappend clock_cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

set spare_cells {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spare_cells $inst
    }
}

# Registers keep their size. The recovery took 79 of them from
# sg13g2_sdfrbpq_2 to _1 without regard to their capacitance limit, and one
# read register then drove 308 fF at sign-off's slow corner, over the
# 300 fF that _1 allows.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}

set sram_drivers {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                lappend sram_drivers [$driver getInst]
            }
        }
    }
}

set port_cells {}
set port_paths [concat \
    [get_fanout -from [get_ports {stream*_valid stream*_data[*]}] -only_cells] \
    [get_fanin -to [get_ports {frame_valid frame_data[*]}] -only_cells]]
foreach cell $port_paths {
    set inst [$block findInst [string map {\\ {}} [get_full_name $cell]]]
    if {$inst ne "NULL"} {
        lappend port_cells $inst
    }
}

set held_nets {}
foreach net $clock_nets {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_cells {}
set held_names {}
foreach inst [lsort -unique [concat $clock_cells $spare_cells $sram_drivers $port_cells $registers]] {
    lappend held_names [$inst getName]
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
puts "held: [llength $clock_nets] clock nets, [llength $clock_cells] clock cells, [llength $spare_cells] spare cells, [llength $sram_drivers] SRAM input drivers, [llength $port_cells] port path cells, [llength $registers] registers"
hold_test_trees 1

# Routed figures before
read_corner_parasitics $BUILD_DIR/9_eco.spef $BUILD_DIR/10_recover_before
file delete $BUILD_DIR/10_recover_before_slow.spef $BUILD_DIR/10_recover_before_fast.spef
set figures_before [recovery_figures]
# The SRAMs' data outputs stand over the Liberty's capacitance limit of the
# macro in every layout; only what the recovery adds counts.
set capacitance_before [sta::max_capacitance_violation_count]
set slew_before [sta::max_slew_violation_count]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental -allow_congestion

# Downsizing
# It runs without the workload's activity, which would steer its choices, so
# that the layout does not depend on an earlier sign-off run. Hold is
# repaired after it at the routed margin.
# It keeps the worst path's slack as it found it, where that is above the
# floor, because on release 1.1's layout it gave up 0.21 ns of sign-off setup
# slack for 6 uW.
set recovery_setup_target [format %.3f [expr {$RECOVERY_SETUP_SLACK + $RECOVERY_SETUP_MARGIN}]]
set recovery_aim [format %.3f [expr {max($recovery_setup_target, [lindex $figures_before 0])}]]
puts "recovery aim: $recovery_aim ns of setup slack at the slow corner"
repair_timing -recover_power $RECOVERY_PERCENT -setup_margin $recovery_aim

# Design rules at the corners' capacitance
# Earlier repairs judge capacitance on the nominal extraction, and a read
# register's routed net read 308 fF at sign-off's slow corner against its
# 300 fF limit, where our extraction read 300 fF. The repair keeps the
# placement's margin under the limits, and registers may be resized here.
# The SRAMs' data outputs are left alone: their Liberty limit of 64 fF lies
# below any wire to the read registers beside them.
set macro_nets {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend macro_nets $net
        }
    }
}
foreach inst $registers {
    if {[lsearch -exact $held_cells $inst] >= 0} {
        $inst setDoNotTouch 0
    }
}
repair_design -slew_margin $DESIGN_RULE_MARGIN -cap_margin $DESIGN_RULE_MARGIN
foreach net $macro_nets {
    $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $ECO_HOLD_SLACK_MARGIN

hold_test_trees 0
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
join_regions
detailed_placement -max_displacement $DETAIL_PLACE_MAX_DISPLACEMENT
check_placement -verbose
global_route -end_incremental -allow_congestion

detailed_route -output_drc $BUILD_DIR/reports/10_recover_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 1

filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Routed figures after
extract_routed $RCX_RULES
write_spef $BUILD_DIR/10_recover.spef
read_corner_parasitics $BUILD_DIR/10_recover.spef $BUILD_DIR/10_recover
report_tns -max
report_worst_slack -max
report_worst_slack -min
set figures_after [recovery_figures]

# Outcome
# A layout under the setup target, with a hold miss or with more capacitance
# or slew violations at these corners than before is not written.
set capacitance_violations [sta::max_capacitance_violation_count]
set slew_violations [sta::max_slew_violation_count]
if {$capacitance_violations > $capacitance_before || $slew_violations > $slew_before} {
    report_check_types -max_slew -max_capacitance -violators
    error "capacitance violations $capacitance_before before and $capacitance_violations after the recovery, slew violations $slew_before and $slew_violations"
}
# The rerouted nets can take back a few tens of ps of what the recovery
# left, so the layout is judged against the floor itself, which our timing
# at these factors reads below sign-off's (0.650 against 0.698 ns on release
# 1.1's layout).
foreach {scene label} {slow functional shift_slow shift} {
    if {[worst_slack -max -scene $scene] < $RECOVERY_SETUP_SLACK} {
        error "$label setup slack at the slow corner is under $RECOVERY_SETUP_SLACK ns after the recovery"
    }
}
foreach scene {slow fast shift_slow shift_fast} {
    if {[worst_slack -min -scene $scene] < 0} {
        error "hold is missed in scene $scene after the recovery"
    }
}

# Held cells unchanged, registers aside
foreach name $held_names {
    if {[regexp {^sg13g2_s?dfr} [dict get $masters_before $name]]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $masters_before $name]} {
        error "held cell $name was changed"
    }
}

# Report
set removed [dict create]
set resized [dict create]
set inserted [dict create]
set masters_after [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $FILL_CELLS} {
        continue
    }
    set name [$inst getName]
    dict set masters_after $name $master
    if {![dict exists $masters_before $name]} {
        dict incr inserted $master
    } elseif {[dict get $masters_before $name] ne $master} {
        dict incr resized "[dict get $masters_before $name] $master"
    }
}
dict for {name master} $masters_before {
    if {$master ni $FILL_CELLS && ![dict exists $masters_after $name]} {
        dict incr removed $master
    }
}

set report [open $BUILD_DIR/reports/10_recover.rpt w]
puts $report "Power recovery on the routed layout"
puts $report ""
puts $report "Setup target: $recovery_setup_target ns at the slow corner (sign-off floor $RECOVERY_SETUP_SLACK plus $RECOVERY_SETUP_MARGIN), on the extraction with sign-off's capacitance factors (1.12 slow, 0.88 fast)"
puts $report "Recovery aim: $recovery_aim ns, the target or the worst slack before, whichever is higher"
puts $report "Held: [llength $clock_cells] clock cells, [llength $spare_cells] spare cells, [llength [lsort -unique $sram_drivers]] SRAM input drivers, [llength $port_cells] cells on stream and frame paths, [llength $registers] registers"
puts $report ""
puts $report [format "%-34s %10s %10s" "Worst slack (ns)" "Before" "After"]
set labels {
    "Setup, slow, functional" "Hold, slow, functional"
    "Setup, fast, functional" "Hold, fast, functional"
    "Setup, slow, shift" "Hold, slow, shift"
    "Setup, fast, shift" "Hold, fast, shift"
}
foreach label $labels before $figures_before after $figures_after {
    puts $report [format "%-34s %10s %10s" $label $before $after]
}
foreach {title table} [list Removed $removed Added $inserted] {
    puts $report ""
    puts $report [format "%-34s %10s" "$title master" Cells]
    foreach master [lsort [dict keys $table]] {
        puts $report [format "%-34s %10d" $master [dict get $table $master]]
    }
}
puts $report ""
puts $report [format "%-24s %-24s %10s" "Resized from" "To" Cells]
foreach change [lsort [dict keys $resized]] {
    puts $report [format "%-24s %-24s %10d" {*}$change [dict get $resized $change]]
}
close $report
puts [exec cat $BUILD_DIR/reports/10_recover.rpt]

set antenna_violations [check_antennas -report_file $BUILD_DIR/reports/10_antenna.rpt]
write_db $BUILD_DIR/10_recover.odb
write_def $BUILD_DIR/10_recover.def
write_verilog -remove_cells $FILL_CELLS $BUILD_DIR/10_recover.v
foreach suffix {odb def v} {
    file copy -force $BUILD_DIR/10_recover.$suffix $BUILD_DIR/final.$suffix
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded
report_design_area
puts "antenna violations: $antenna_violations"
