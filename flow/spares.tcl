# Spare cells for metal-only fixes

# Unit of a cell
# The first pattern that matches an instance name decides its unit. Buffers
# and other cells that the tools add carry no unit name and count for none.
proc spare_unit {name} {
    global spare_units
    set name [string map {\\ ""} $name]
    foreach {unit weight patterns} $spare_units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

# Group centres of one unit
# Farthest-point seeds and a few rounds of k-means over the unit's
# registers, so that no register is left far from a group.
proc spare_centres {points count} {
    set centres [list [lindex $points 0]]
    while {[llength $centres] < $count} {
        set best {}
        set best_distance -1
        foreach point $points {
            lassign $point x y
            set nearest Inf
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$nearest > $best_distance} {
                set best_distance $nearest
                set best $point
            }
        }
        lappend centres $best
    }
    for {set round 0} {$round < 8} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set nearest Inf
            set index 0
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set index $i
                }
            }
            lassign [lindex $sums $index] sx sy n
            lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $sums $i] sx sy n
            if {$n > 0} {
                lset centres $i [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
        }
    }
    return $centres
}

# Farthest of the points from its nearest centre (Manhattan distance)
proc spare_farthest {points centres} {
    set farthest 0.0
    foreach point $points {
        lassign $point x y
        set nearest Inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    return $farthest
}

# One group
# The cells stand in two rows centred on the group's centre, and detailed
# placement legalizes them. Laid eastward from the centre, the single cells
# of the later kinds stood up to 40 um east of it, and the farthest register
# lay 190 um from its nearest a22oi_1. Every input is tied low by the group's
# own tie cells, at most spare_tie_fanout loads each. Outputs stay open.
proc spare_group {block index x y} {
    global spare_mix spare_tie_cell spare_tie_fanout
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set prefix [format "spare_%02d" $index]

    set cells {}
    foreach {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cell $master_name is not in the library"
        }
        set kind [string map {sg13g2_ ""} $master_name]
        for {set i 0} {$i < $count} {incr i} {
            lappend cells [odb::dbInst_create $block $master "${prefix}_${kind}_$i"]
        }
    }
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set tie_master [$db findMaster [lindex $spare_tie_cell 0]]
    set tie_pin [lindex $spare_tie_cell 1]
    for {set i 0} {$i * $spare_tie_fanout < [llength $inputs]} {incr i} {
        set tie [odb::dbInst_create $block $tie_master "${prefix}_[string map {sg13g2_ ""} [lindex $spare_tie_cell 0]]_$i"]
        set net [odb::dbNet_create $block "${prefix}_tie_$i"]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$i * $spare_tie_fanout}] [expr {($i + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend cells $tie
    }

    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set row_y [expr {round($y * $dbu)}]
    set start_x [expr {round($x * $dbu) - $width / 4}]
    set cell_x $start_x
    foreach inst $cells {
        if {$cell_x - $start_x > $width / 2 && $row_y == round($y * $dbu)} {
            set row_y [expr {$row_y + $row_height}]
            set cell_x $start_x
        }
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus PLACED
        incr cell_x [[$inst getMaster] getWidth]
    }
    return $cells
}

proc place_spares {report_file} {
    global spare_groups spare_units spare_mouth_offset spare_register_pin spare_reach
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    # Registers and cells by unit
    set registers [dict create]
    set cells [dict create]
    # Unnamed logic joins the unit of the first named cell that it feeds.
    set unit_of [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set unit [spare_unit [$inst getName]]
        if {$unit ne ""} {
            dict set unit_of $inst $unit
            lappend queue $inst
        }
    }
    for {set i 0} {$i < [llength $queue]} {incr i} {
        set inst [lindex $queue $i]
        set unit [dict get $unit_of $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {[$driver isOutputSignal] && ![dict exists $unit_of $source] && ![[$source getMaster] isBlock]} {
                    dict set unit_of $source $unit
                    lappend queue $source
                }
            }
        }
    }
    set registers [dict create]
    set cells [dict create]
    dict for {inst unit} $unit_of {
        dict incr cells $unit
        if {[$inst findITerm $spare_register_pin] ne "NULL"} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            dict lappend registers $unit [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
    }

    # Groups by unit
    # In proportion to each unit's cells, times its weight, and one at least
    set channels [spare_channel_mouths $block]
    set logic_groups [expr {$spare_groups - [llength $channels]}]
    set weighted 0.0
    foreach {unit weight patterns} $spare_units {
        if {![dict exists $cells $unit] || ![dict exists $registers $unit]} {
            error "spare cells: unit $unit has no cells or no registers"
        }
        set weighted [expr {$weighted + $weight * [dict get $cells $unit]}]
    }
    set centres {}
    set report [open $report_file w]
    puts $report [format "%-10s %7s %9s %7s" unit cells registers groups]
    foreach {unit weight patterns} $spare_units {
        set count [expr {max(1, round($logic_groups * $weight * [dict get $cells $unit] / $weighted))}]
        set points [dict get $registers $unit]
        puts $report [format "%-10s %7d %9d %7d" $unit [dict get $cells $unit] [llength $points] $count]
        set unit_centres [spare_centres $points $count]
        foreach centre $unit_centres {
            lappend centres [concat $centre $unit]
        }
    }

    # One group outside each channel mouth, east of the column's flank lane
    set index 0
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        lappend centres [list [expr {$x1 / $dbu + $spare_mouth_offset}] [expr {($y0 + $y1) / 2.0 / $dbu}] mouth$index]
        incr index
    }
    puts $report [format "%-10s %7s %9s %7d" mouths - - [llength $channels]]

    # Reach
    # Registers farther than the reach from every group get more groups, each
    # at the centre of the uncovered registers near the farthest one.
    set all_points {}
    dict for {unit points} $registers {
        lappend all_points {*}$points
    }
    set added 0
    while 1 {
        set uncovered {}
        set worst {}
        set worst_distance 0.0
        foreach point $all_points {
            set distance [spare_farthest [list $point] $centres]
            if {$distance > $spare_reach} {
                lappend uncovered $point
                if {$distance > $worst_distance} {
                    set worst_distance $distance
                    set worst $point
                }
            }
        }
        if {[llength $uncovered] == 0} {
            break
        }
        lassign $worst wx wy
        set sx 0.0
        set sy 0.0
        set n 0
        foreach point $uncovered {
            lassign $point x y
            if {abs($x - $wx) + abs($y - $wy) <= $spare_reach} {
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr n
            }
        }
        lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}] reach]
        incr added
    }
    puts $report [format "%-10s %7s %9s %7d" reach - - $added]

    # Groups
    set index 0
    set spare_cells 0
    puts $report [format "\n%-9s %-10s %9s %9s" group unit x_um y_um]
    foreach centre $centres {
        lassign $centre x y unit
        set group_cells [spare_group $block $index $x $y]
        incr spare_cells [llength $group_cells]
        puts $report [format "spare_%02d  %-10s %9.1f %9.1f" $index $unit $x $y]
        incr index
    }
    close $report

    # The tree builder stops on a flip-flop that may not be touched, so the
    # spare flip-flops stay free; their clock pins are tied and off the tree.
    global_connect
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst findITerm $spare_register_pin] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    puts "spare cells: [llength $centres] groups, $spare_cells cells"
}

# Channel mouths
# A channel lies between an SRAM whose pins face up and the next one above
# whose pins face down; its mouth is the channel's east end.
proc spare_channel_mouths {block} {
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams $inst
        }
    }
    set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
    set channels {}
    foreach lower $srams upper [lrange $srams 1 end] {
        if {$upper eq "" || [$lower getOrient] ne "MX" || [$upper getOrient] eq "MX"} {
            continue
        }
        set lower_box [$lower getBBox]
        set upper_box [$upper getBBox]
        lappend channels [list [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
    }
    if {[llength $channels] == 0} {
        error "spare cells: no SRAM channel found"
    }
    return $channels
}
