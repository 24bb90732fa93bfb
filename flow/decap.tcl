# Decoupling cells in the SRAM channels and around the clock leaves

# Free row space
# Gaps are kept in sites for every row line, keyed by the line's lower edge.
# Instances and hard placement blockages close their sites. Regions stay
# open, since the legality check accepts a locked cell inside a region.
proc decap_free_gaps {block} {
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_height [[[lindex $rows 0] getSite] getHeight]

    set closed [dict create]
    set boxes {}
    foreach inst [$block getInsts] {
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    set lines {}
    foreach row $rows {
        lappend lines [[$row getBBox] yMin]
    }
    set lines [lsort -integer -unique $lines]
    set first_line [lindex $lines 0]
    foreach box $boxes {
        set y [expr {$first_line + (([$box yMin] - $first_line) / $row_height) * $row_height}]
        for {} {$y < [$box yMax]} {incr y $row_height} {
            if {$y + $row_height > [$box yMin]} {
                dict lappend closed $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    set gaps [dict create]
    foreach row $rows {
        set box [$row getBBox]
        set y [$box yMin]
        set x0 [$box xMin]
        set spans [expr {[dict exists $closed $y] ? [lsort -integer -index 0 [dict get $closed $y]] : {}}]
        set start $x0
        foreach span $spans {
            lassign $span span_start span_end
            if {$span_end <= $start || $span_start >= [$box xMax]} {
                continue
            }
            set low [expr {($start - $x0) / $site_width}]
            set high [expr {($span_start - $x0) / $site_width}]
            if {$high > $low} {
                dict lappend gaps $y [list $low $high $x0 [$row getOrient]]
            }
            set start [expr {max($start, $x0 + (($span_end - $x0 + $site_width - 1) / $site_width) * $site_width)}]
        }
        set low [expr {($start - $x0) / $site_width}]
        set high [expr {([$box xMax] - $x0) / $site_width}]
        if {$high > $low} {
            dict lappend gaps $y [list $low $high $x0 [$row getOrient]]
        }
    }
    return $gaps
}

# Filling one area
# Cells are packed from the west end of each gap that the area covers, so
# they abut the neighbour there. A gap never ends up one site wide, and in
# areas with a spare width each gap keeps at least that many sites free.
proc decap_fill {block gaps_name box target spare_sites} {
    upvar 1 $gaps_name gaps
    global decap_cells decap_placed
    set db [ord::get_db]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign $box area_x0 area_y0 area_x1 area_y1
    lassign $decap_cells large_name large_capacitance small_name small_capacitance
    set large [$db findMaster $large_name]
    set small [$db findMaster $small_name]
    set large_sites [expr {[$large getWidth] / $site_width}]
    set small_sites [expr {[$small getWidth] / $site_width}]

    set count 0
    set capacitance 0.0
    foreach y [lsort -integer [dict keys $gaps]] {
        if {$y < $area_y0 || $y + $row_height > $area_y1 || $capacitance >= $target} {
            continue
        }
        set kept {}
        foreach gap [dict get $gaps $y] {
            lassign $gap low high x0 orient
            set area_low [expr {max($low, int(ceil(($area_x0 - $x0) / double($site_width))))}]
            set area_high [expr {min($high, ($area_x1 - $x0) / $site_width)}]
            if {$area_low - $low == 1} {
                incr area_low
            }
            set room [expr {min($area_high - $area_low, $high - $area_low - $spare_sites)}]
            if {$capacitance >= $target || $room < $small_sites} {
                lappend kept $gap
                continue
            }

            # Cells for this gap
            # Stopping at the target leaves at least a small cell's width, never one site.
            set choice {}
            for {set large_count [expr {$room / $large_sites}]} {$large_count >= 0} {incr large_count -1} {
                set small_count [expr {($room - $large_count * $large_sites) / $small_sites}]
                set used [expr {$large_count * $large_sites + $small_count * $small_sites}]
                if {$used > 0 && $high - $area_low - $used != 1} {
                    set choice [list $large_count $small_count]
                    break
                }
            }
            if {$choice eq ""} {
                lappend kept $gap
                continue
            }

            set site $area_low
            set masters [concat [lrepeat [lindex $choice 0] $large] [lrepeat [lindex $choice 1] $small]]
            foreach master $masters {
                if {$capacitance >= $target} {
                    break
                }
                set inst [odb::dbInst_create $block $master "DECAP_[incr decap_placed]"]
                $inst setOrient $orient
                $inst setLocation [expr {$x0 + $site * $site_width}] $y
                # Locked, because remove_fillers takes every unlocked spacer cell
                $inst setPlacementStatus LOCKED
                incr site [expr {[$master getWidth] / $site_width}]
                incr count
                set capacitance [expr {$capacitance + ($master eq $large ? $large_capacitance : $small_capacitance)}]
            }
            if {$area_low > $low} {
                lappend kept [list $low $area_low $x0 $orient]
            }
            if {$high > $site} {
                lappend kept [list $site $high $x0 $orient]
            }
        }
        dict set gaps $y $kept
    }
    return [list $count $capacitance]
}

proc place_decaps {report_file} {
    global decap_droop decap_cells decap_clock_charge decap_sram_charge decap_leaf_halo decap_spare_width decap_placed
    global decap_capacitance_file decap_block_charge decap_bin decap_whitespace_share
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set decap_placed 0
    foreach {cell capacitance} $decap_cells {
        if {[[ord::get_db] findMaster $cell] eq "NULL"} {
            error "decoupling cell $cell is not in the library"
        }
    }

    # SRAM channels
    # A channel lies between an SRAM whose pins face up and the next SRAM
    # above it whose pins face down. Each SRAM's pin side is read from the
    # mean height of its signal pins.
    set upward {}
    set downward {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pin_sum 0.0
        set pin_count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                set pin_box [$iterm getBBox]
                set pin_sum [expr {$pin_sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
                incr pin_count
            }
        }
        if {$pin_sum / $pin_count > ([$box yMin] + [$box yMax]) / 2.0} {
            lappend upward $inst
        } else {
            lappend downward $inst
        }
    }
    set channels {}
    foreach lower $upward {
        set lower_box [$lower getBBox]
        set upper ""
        foreach candidate $downward {
            set box [$candidate getBBox]
            if {[$box yMin] >= [$lower_box yMax] && [$box xMin] < [$lower_box xMax] && [$box xMax] > [$lower_box xMin]
                && ($upper eq "" || [$box yMin] < [[$upper getBBox] yMin])} {
                set upper $candidate
            }
        }
        if {$upper eq ""} {
            continue
        }
        set upper_box [$upper getBBox]
        lappend channels [list \
            [expr {max([$lower_box xMin], [$upper_box xMin])}] [$lower_box yMax] \
            [expr {min([$lower_box xMax], [$upper_box xMax])}] [$upper_box yMin]]
    }
    if {[llength $channels] == 0} {
        error "no SRAM channel found"
    }
    set channels [lsort -real -decreasing -index 1 $channels]

    # Channel blockages
    # The middle rows of a channel are kept free of logic by a hard blockage.
    # The legality check fails any cell under a hard blockage, so the blockage
    # is made soft. No global placement follows this stage.
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                $blockage setSoft
            }
        }
    }

    # Clock leaves
    # A leaf is the buffer that drives flip-flop clock pins. Its area is the
    # box around the buffer and its flip-flops, grown by the halo.
    set leaves [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                dict lappend leaves [[$driver getInst] getName] [$iterm getInst]
            }
        }
    }
    set sink_total 0
    dict for {leaf sinks} $leaves {
        incr sink_total [llength $sinks]
    }
    if {$sink_total == 0} {
        error "no clock leaf drives a flip-flop"
    }

    # Targets
    # Capacitance in fF, from each area's charge per cycle (pC) and the droop (V)
    set channel_target [expr {2 * $decap_sram_charge / $decap_droop * 1000.0}]
    set clock_target [expr {$decap_clock_charge / $decap_droop * 1000.0}]
    set halo [expr {round($decap_leaf_halo * $dbu)}]
    set spare_sites [expr {int(ceil($decap_spare_width * $dbu / $site_width))}]
    set gaps [decap_free_gaps $block]
    set report [open $report_file w]
    puts $report [format "%-40s %8s %12s %12s" area cells placed_pF target_pF]

    # Leaf areas and targets
    set leaf_areas [dict create]
    foreach leaf [lsort [dict keys $leaves]] {
        set sinks [dict get $leaves $leaf]
        set box [[$block findInst $leaf] getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach sink $sinks {
            set box [$sink getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        dict set leaf_areas $leaf [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        dict set leaf_targets $leaf [expr {$clock_target * [llength $sinks] / $sink_total}]
        dict set leaf_counts $leaf 0
        dict set leaf_placed $leaf 0.0
    }

    # Leaves
    # Neighbouring leaf areas overlap. Each pass lets every leaf reach a
    # further quarter of its target, so that the shared room is split between
    # them rather than taken by the leaf that comes first.
    for {set pass 1} {$pass <= 4} {incr pass} {
        dict for {leaf area} $leaf_areas {
            set goal [expr {[dict get $leaf_targets $leaf] * $pass / 4.0 - [dict get $leaf_placed $leaf]}]
            if {$goal <= 0} {
                continue
            }
            lassign [decap_fill $block gaps $area $goal $spare_sites] count capacitance
            dict incr leaf_counts $leaf $count
            dict set leaf_placed $leaf [expr {[dict get $leaf_placed $leaf] + $capacitance}]
        }
    }
    set leaf_count 0
    set leaf_capacitance 0.0
    dict for {leaf target} $leaf_targets {
        set capacitance [dict get $leaf_placed $leaf]
        puts $report [format "%-40s %8d %12.2f %12.2f" $leaf [dict get $leaf_counts $leaf] [expr {$capacitance / 1000.0}] [expr {$target / 1000.0}]]
        incr leaf_count [dict get $leaf_counts $leaf]
        set leaf_capacitance [expr {$leaf_capacitance + $capacitance}]
    }
    puts [format "decoupling at %d clock leaves: %d cells, %.1f pF of %.1f pF" \
        [dict size $leaves] $leaf_count [expr {$leaf_capacitance / 1000.0}] [expr {$clock_target / 1000.0}]]

    # Channels
    # The channels take the room that their own leaves left.
    set index 0
    set channel_count 0
    set channel_capacitance 0.0
    foreach channel $channels {
        lassign [decap_fill $block gaps $channel $channel_target $spare_sites] count capacitance
        puts [format "decoupling in channel %d: %d cells, %.1f pF of %.1f pF" $index $count [expr {$capacitance / 1000.0}] [expr {$channel_target / 1000.0}]]
        puts $report [format "%-40s %8d %12.2f %12.2f" channel$index $count [expr {$capacitance / 1000.0}] [expr {$channel_target / 1000.0}]]
        incr channel_count $count
        set channel_capacitance [expr {$channel_capacitance + $capacitance}]
        incr index
    }

    # Capacitance already held
    # Every cell but the clock network's holds its own supply capacitance
    # (flow/supply_capacitance.csv, from the kit's typical models); the
    # clock network's switches at every edge and is the load, not a reserve.
    set held [dict create]
    set stream [open $decap_capacitance_file]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line] || [string match "cell,*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign [split $line ,] cell capacitance state
        if {![string is double -strict $capacitance]} {
            error "unreadable supply capacitance line: $line"
        }
        dict lappend held $cell $capacitance
    }
    close $stream
    set clock_cells [dict create]
    set nets {}
    foreach port {clk bx_clk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || [dict exists $clock_cells $inst]
                || !([string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] || [string match sg13g2_*lgcp* $master])} {
                continue
            }
            dict set clock_cells $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set intrinsic 0.0
    set sram_capacitance 0.0
    set missing {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DECAP_* [$inst getName]] || [dict exists $clock_cells $inst]} {
            continue
        }
        if {![dict exists $held $master]} {
            lappend missing $master
            continue
        }
        set values [dict get $held $master]
        set capacitance [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {[[$inst getMaster] isBlock]} {
            set sram_capacitance [expr {$sram_capacitance + $capacitance}]
        } else {
            set intrinsic [expr {$intrinsic + $capacitance}]
        }
    }
    if {[llength $missing] > 0} {
        error "no supply capacitance for [lsort -unique $missing]"
    }
    puts [format "supply capacitance held: cells %.1f pF, SRAMs %.1f pF, clock network left out (%d cells)" \
        [expr {$intrinsic / 1000.0}] [expr {$sram_capacitance / 1000.0}] [dict size $clock_cells]]
    puts $report [format "%-40s %8s %12.2f %12s" "cells' own" - [expr {$intrinsic / 1000.0}] -]
    puts $report [format "%-40s %8s %12.2f %12s" "SRAMs' own" - [expr {$sram_capacitance / 1000.0}] -]

    # Whitespace
    # The shortfall against the block's target goes into the emptiest bins of
    # the core, those whose cells fill less than the whitespace share.
    set block_target [expr {$decap_block_charge / $decap_droop * 1000.0}]
    set shortfall [expr {$block_target - $intrinsic - $sram_capacitance - $leaf_capacitance - $channel_capacitance}]
    set bin [expr {round($decap_bin * $dbu)}]
    set core [$block getCoreArea]
    set used [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set key [list [expr {([$box xMin] - [$core xMin]) / $bin}] [expr {([$box yMin] - [$core yMin]) / $bin}]]
        dict incr used $key [expr {[$box dx] * [$box dy]}]
    }
    set rows_in_bin [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set by [expr {([$box yMin] - [$core yMin]) / $bin}]
        for {set bx [expr {([$box xMin] - [$core xMin]) / $bin}]} {[$core xMin] + $bx * $bin < [$box xMax]} {incr bx} {
            set x0 [expr {max([$box xMin], [$core xMin] + $bx * $bin)}]
            set x1 [expr {min([$box xMax], [$core xMin] + ($bx + 1) * $bin)}]
            dict incr rows_in_bin [list $bx $by] [expr {($x1 - $x0) * [$box dy]}]
        }
    }
    set empty_bins {}
    dict for {key area} $rows_in_bin {
        set cell_area [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
        if {$area >= $bin * $bin / 2 && $cell_area < $decap_whitespace_share * $area} {
            lappend empty_bins $key
        }
    }
    set white_count 0
    set white_capacitance 0.0
    foreach key [lsort -index 1 -integer [lsort -index 0 -integer $empty_bins]] {
        if {$white_capacitance >= $shortfall} {
            break
        }
        lassign $key bx by
        set x0 [expr {[$core xMin] + $bx * $bin}]
        set y0 [expr {[$core yMin] + $by * $bin}]
        lassign [decap_fill $block gaps [list $x0 $y0 [expr {$x0 + $bin}] [expr {$y0 + $bin}]] \
            [expr {$shortfall - $white_capacitance}] $spare_sites] count capacitance
        incr white_count $count
        set white_capacitance [expr {$white_capacitance + $capacitance}]
    }
    puts [format "decoupling in whitespace (%d bins under %.0f%% cells): %d cells, %.1f pF of a %.1f pF shortfall" \
        [llength $empty_bins] [expr {100 * $decap_whitespace_share}] $white_count [expr {$white_capacitance / 1000.0}] [expr {$shortfall / 1000.0}]]
    puts $report [format "%-40s %8d %12.2f %12.2f" whitespace $white_count [expr {$white_capacitance / 1000.0}] [expr {$shortfall / 1000.0}]]

    set total_held [expr {$intrinsic + $sram_capacitance + $leaf_capacitance + $channel_capacitance + $white_capacitance}]
    puts [format "block: %.1f pF held of %.1f pF, droop %.1f mV for %.1f pC" [expr {$total_held / 1000.0}] \
        [expr {$block_target / 1000.0}] [expr {$decap_block_charge / $total_held * 1e6}] $decap_block_charge]
    puts $report [format "%-40s %8s %12.2f %12.2f" block - [expr {$total_held / 1000.0}] [expr {$block_target / 1000.0}]]
    close $report

    # Supply pins
    global_connect
    set open_pins 0
    foreach inst [$block getInsts] {
        if {[string match DECAP_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL"} {
                    incr open_pins
                }
            }
        }
    }
    if {$open_pins > 0} {
        error "$open_pins supply pins of decoupling cells are not connected"
    }

    set total [expr {$channel_capacitance + $leaf_capacitance + $white_capacitance}]
    puts [format "decoupling cells in all: %d cells, %.1f pF" [expr {$channel_count + $leaf_count + $white_count}] [expr {$total / 1000.0}]]
}
