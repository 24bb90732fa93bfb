# Floorplan and scan targets, checked on a placed DEF and the flow's settings
# Reads CHECK_DEF, by default $BUILD_DIR/4_global_place.def, and fails on any miss.
# FRAME_EDGE=north expects the frame pins where the ECO puts them.

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$BUILD_DIR/4_global_place.def"}]
if {![file exists $def_file]} {
    error "no DEF to check: $def_file"
}
set frame_edge [expr {[info exists ::env(FRAME_EDGE)] ? $::env(FRAME_EDGE) : "east"}]
if {$frame_edge ni {east north}} {
    error "FRAME_EDGE is $frame_edge, east or north expected"
}
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
set notes {}

proc fail {message} {
    lappend ::failures $message
}

proc microns {value} {
    return [expr {$value / $::dbu}]
}

# Outline
# An L: six corners, the notch at the south-west.
# The corners come as pairs of numbers, or in openroad as a vector of points.
set points [[$block getDieAreaPolygon] getPoints]
if {![catch {$points size} count]} {
    set pairs {}
    for {set i 0} {$i < $count} {incr i} {
        set point [$points get $i]
        lappend pairs [list [$point getX] [$point getY]]
    }
    set points $pairs
}
set outline {}
foreach point $points {
    lassign $point x y
    lappend outline [list [microns $x] [microns $y]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
}
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set notch {}
foreach point $outline {
    lassign $point x y
    if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
        lappend notch $x $y
    }
}
if {[llength $outline] != 6 || [llength $notch] != 2} {
    fail "the outline is not an L: $outline"
    set notch [list 0 0]
}
lassign $notch notch_x notch_y
if {[lsearch -exact $outline [list 0.0 $notch_y]] < 0 || [lsearch -exact $outline [list $notch_x 0.0]] < 0} {
    fail "the notch is not at the south-west corner"
}

# Utilization over the L-shaped core
# The core is the rows' extent less the notch, with the same margin on its
# inner edges as on the outer ones.
set core_x0 Inf
set core_y0 Inf
set core_x1 0
set core_y1 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [microns [$box xMin]])}]
    set core_y0 [expr {min($core_y0, [microns [$box yMin]])}]
    set core_x1 [expr {max($core_x1, [microns [$box xMax]])}]
    set core_y1 [expr {max($core_y1, [microns [$box yMax]])}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $notch_x * $notch_y}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization over the L-shaped core: %.1f%%" $utilization]
# The specification's 52% is the starting figure, so it binds the placed
# design. A routed DEF adds the tree, hold and repair cells and is only reported.
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
if {!$routed && abs($utilization - $CORE_UTILIZATION) > 2.0} {
    fail [format "utilization %.1f%% is outside %d%% +-2" $utilization $CORE_UTILIZATION]
}

# SRAM order and orientation
# Chips 0 to 7 from north to south, flush with the west core edge, even chips
# R0 and odd chips MX, so that each pair faces its channel.
set by_chip [dict create]
foreach inst $macros {
    if {![regexp {g_chip\\?\[(\d+)\\?\]} [$inst getName] -> chip]} {
        fail "macro [$inst getName] has no chip index"
        continue
    }
    dict set by_chip $chip $inst
}
if {[lsort -integer [dict keys $by_chip]] ne {0 1 2 3 4 5 6 7}} {
    fail "SRAMs of chips [lsort -integer [dict keys $by_chip]] found, 0 to 7 expected"
} else {
    for {set chip 0} {$chip < 8} {incr chip} {
        set inst [dict get $by_chip $chip]
        set expected [expr {$chip % 2 ? "MX" : "R0"}]
        if {[$inst getOrient] ne $expected} {
            fail "chip $chip SRAM is [$inst getOrient], $expected expected"
        }
        if {abs([microns [[$inst getBBox] xMin]] - $core_x0) > 0.001} {
            fail "chip $chip SRAM is not flush with the west core edge"
        }
        if {[microns [[$inst getBBox] yMin]] < $notch_y} {
            fail "chip $chip SRAM is not above the notch"
        }
        if {$chip > 0} {
            set upper [[dict get $by_chip [expr {$chip - 1}]] getBBox]
            set lower [$inst getBBox]
            set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
            if {$chip % 2} {
                if {$gap < 90.0} {
                    fail [format "channel of chips %d and %d is %.2f um, 90 expected" [expr {$chip - 1}] $chip $gap]
                }
            } elseif {$gap < $sram_pair_blockage} {
                fail [format "chips %d and %d stand %.2f um apart" [expr {$chip - 1}] $chip $gap]
            }
        }
    }
}

# Keep-outs
# Hard placement blockages fill the gaps between back-to-back pairs, and no
# row enters an SRAM's halo.
if {[dict size $by_chip] == 8} {
    foreach chip {2 4 6} {
        set top [microns [[[dict get $by_chip [expr {$chip - 1}]] getBBox] yMin]]
        set bottom [microns [[[dict get $by_chip $chip] getBBox] yMax]]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {![$blockage isSoft] && [microns [$box yMin]] <= $bottom + 0.001 && [microns [$box yMax]] >= $top - 0.001
                && [microns [$box xMin]] <= $core_x0 + 0.001 && [microns [$box xMax]] >= [microns [[[dict get $by_chip $chip] getBBox] xMax]]} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "no placement blockage between chips [expr {$chip - 1}] and $chip"
        }
    }
}
set blocked_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set halo [$macro getBBox]
        if {[$box xMin] < [$halo xMax] + $sram_flank_halo * $dbu && [$box xMax] > [$halo xMin]
            && [$box yMin] < [$halo yMax] + $sram_pin_halo * $dbu && [$box yMax] > [$halo yMin] - $sram_pin_halo * $dbu} {
            incr blocked_rows
            if {$blocked_rows <= 5} {
                fail "row [$row getName] runs into the halo of [$macro getName]"
            }
        }
    }
}
if {$blocked_rows > 5} {
    fail "[expr {$blocked_rows - 5}] more rows run into SRAM halos"
}

# Pin sides
# Each pin's edge is found from its position on the outline.
proc pin_edge {x y} {
    set tolerance 1.5
    if {abs($y - $::die_height) < $tolerance} {return north}
    if {abs($x - $::die_width) < $tolerance} {return east}
    if {$y < $tolerance && $x >= $::notch_x} {return south}
    if {$x < $tolerance && $y >= $::notch_y} {return west}
    if {abs($y - $::notch_y) < $tolerance && $x <= $::notch_x} {return notch_north}
    if {abs($x - $::notch_x) < $tolerance && $y <= $::notch_y} {return notch_east}
    return inside
}

set pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set placed 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                fail "pin $name is on $layer"
            }
            set placed 1
        }
    }
    if {!$placed} {
        fail "port $name has no pin"
        continue
    }
    dict set pins $name [list [pin_edge $x $y] $x $y]
}

proc expect_side {pattern side} {
    set found 0
    dict for {name pin} $::pins {
        if {[string match $pattern $name]} {
            incr found
            if {[lindex $pin 0] ne $side} {
                fail "pin $name is on the [lindex $pin 0] edge, $side expected"
            }
        }
    }
    if {!$found} {
        fail "no port matches $pattern"
    }
}

foreach chip {0 1 2 3} {
    expect_side "stream${chip}_*" notch_north
}
foreach chip {4 5 6 7} {
    expect_side "stream${chip}_*" notch_east
}
foreach port {clk rst_n scan_en test_mode scan_in* scan_out*} {
    expect_side $port south
}
foreach port {bx_clk bx_rst_n downlink_data*} {
    expect_side $port north
}
foreach port {frame_valid frame_data*} {
    expect_side $port $frame_edge
}

# Streams: each chip's pins together, chips in order round the notch
set previous_last -Inf
foreach chip {0 1 2 3 4 5 6 7} {
    set along {}
    dict for {name pin} $pins {
        if {[string match "stream${chip}_*" $name]} {
            lappend along [expr {$chip < 4 ? [lindex $pin 1] : $notch_y - [lindex $pin 2] + $notch_x}]
        }
    }
    set along [lsort -real $along]
    if {[llength $along] != 33} {
        fail "chip $chip has [llength $along] stream pins"
        continue
    }
    if {[lindex $along 0] <= $previous_last} {
        fail "stream pins of chip $chip are not after those of chip [expr {$chip - 1}]"
    }
    set previous_last [lindex $along end]
}

# Frame: in bit order from the north-east corner, at the north end of the east
# edge or, after the ECO, at the east end of the north edge
set frame_order {frame_valid}
for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend frame_order "frame_data\[$bit\]"
}
set previous_along Inf
foreach port $frame_order {
    if {![dict exists $pins $port]} {
        fail "frame port $port has no pin"
        continue
    }
    lassign [dict get $pins $port] side x y
    set along [expr {$frame_edge eq "east" ? $y : $x}]
    if {$along >= $previous_along} {
        fail "frame pin $port is out of bit order"
    }
    if {$frame_edge eq "east" && $y < $die_height / 2.0} {
        fail "frame pin $port is in the south half of the east edge"
    }
    if {$frame_edge eq "north" && $x < $die_width / 2.0} {
        fail "frame pin $port is in the west half of the north edge"
    }
    if {$frame_edge eq "north" && $x > $die_width - $pin_corner_keepout} {
        fail "frame pin $port is within $pin_corner_keepout um of the north-east corner"
    }
    set previous_along $along
}

# Core clock near the centre of the south edge east of the notch
set centre [expr {($notch_x + $die_width) / 2.0}]
foreach port {clk rst_n} {
    if {[dict exists $pins $port] && abs([lindex [dict get $pins $port] 1] - $centre) > 0.05 * ($die_width - $notch_x)} {
        fail "pin $port is [format %.0f [expr {[lindex [dict get $pins $port] 1] - $centre}]] um from the centre of the south edge"
    }
}

# Downlink just east of the SRAM column, and the north edge's east half free
# but for the frame pins after the ECO
set column_east [expr {[dict size $by_chip] ? [microns [[[dict get $by_chip 0] getBBox] xMax]] : 0}]
dict for {name pin} $pins {
    lassign $pin side x y
    if {$side eq "north" && $x >= $die_width / 2.0 && !($frame_edge eq "north" && [string match frame_* $name])} {
        fail "pin $name is on the east half of the north edge"
    }
    if {$side eq "north" && $x < $column_east} {
        fail "pin $name is over the SRAM column"
    }
}

# Routing layers
# The settings stop signals at Metal5, and a routed DEF may have no signal
# wire above it.
if {$MAX_ROUTING_LAYER ne "Metal5"} {
    fail "signal routing reaches $MAX_ROUTING_LAYER"
}
set def [open $def_file]
set in_nets 0
set high_wires 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {TopMetal|TopVia} $line]} {
        incr high_wires
    }
}
close $def
if {$high_wires > 0} {
    fail "$high_wires signal wire segments lie above Metal5"
}

# Scan chains
# Each chain is traced from its scan_in port through SCD and Q, across any
# repair buffers, inverters and hold delay cells, to its scan_out port.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin {CLK A} {
                    set input [[$iterm getInst] findITerm $pin]
                    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

proc next_scan_stage {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst]
            }
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] ne "A"} {
                continue
            }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

# Spare cells
# From detailed placement on, every spare input is tied low by a tie cell of
# the spares, every output is open, and the spare flip-flops stay off the
# clock tree and out of the chains.
set scan_flops {}
set spare_flops {}
set spare_cells 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    incr spare_cells
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend spare_flops [$inst getName]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[$inst getMaster] getName]] && $net ne "NULL"} {
            fail "spare [$inst getName] drives [$net getName]"
        }
        if {[$iterm isInputSignal]} {
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [[$other getInst] getMaster]
                    }
                }
            }
            if {$driver eq "" || [$driver getName] ne [lindex $spare_tie_cell 0]} {
                fail "spare input [$inst getName]/[[$iterm getMTerm] getName] is not tied low"
            }
        }
    }
}
if {$spare_cells == 0 && $routed} {
    fail "the layout has no spare cells"
}
puts "spare cells: $spare_cells, of which [llength $spare_flops] flip-flops"

set tied 0
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    lappend scan_flops [$inst getName]
    set net [$scd getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_tie_low"} {
        incr tied
    }
}
if {[llength $scan_flops] == 0} {
    fail "the design has no scan flip-flops"
} elseif {$tied == [llength $scan_flops]} {
    lappend notes "scan chains are not stitched yet in this DEF; chains not checked"
} else {
    set seen [dict create]
    set core_lengths {}
    for {set chain 0} {$chain <= $scan_bunch_chain} {incr chain} {
        set expected [expr {$chain == $scan_bunch_chain ? $scan_bunch_clock : $scan_core_clock}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {1} {
            set stage [next_scan_stage $net]
            if {[lindex $stage 0] eq "flop"} {
                set inst [lindex $stage 1]
                if {[dict exists $seen [$inst getName]]} {
                    fail "chain $chain loops back to [$inst getName]"
                    break
                }
                dict set seen [$inst getName] $chain
                set domain [clock_port [[$inst findITerm CLK] getNet]]
                if {$domain ne $expected} {
                    fail "chain $chain holds [$inst getName] of $domain"
                }
                incr length
                set last $inst
                set net [[$inst findITerm Q] getNet]
            } elseif {[lindex $stage 0] eq "port"} {
                if {[lindex $stage 1] ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends at [lindex $stage 1]"
                }
                break
            } else {
                fail "chain $chain stops after $length flip-flops"
                break
            }
        }
        if {$last ne "" && [string match $scan_first_stage_pattern [$last getName]]} {
            fail "chain $chain ends on a synchronizer's first stage, [$last getName]"
        }
        if {$chain != $scan_bunch_chain} {
            lappend core_lengths $length
        }
        puts "chain $chain ($expected): $length flip-flops"
    }
    foreach spare $spare_flops {
        if {[dict exists $seen $spare]} {
            fail "spare $spare is on chain [dict get $seen $spare]"
        }
    }
    if {[dict size $seen] != [llength $scan_flops]} {
        fail "[expr {[llength $scan_flops] - [dict size $seen]}] scan flip-flops are on no chain"
    }
    if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        fail "core chains are not balanced: $core_lengths"
    }
}

# Verdict
foreach note $notes {
    puts "note: $note"
}
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    error "floorplan check: [llength $failures] failures in $def_file"
}
puts "floorplan check passed: $def_file"
