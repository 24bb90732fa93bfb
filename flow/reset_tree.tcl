# Reset trees
# Each reset synchronizer's output drives its loads through a tree of
# buffers, each at the centroid of the loads that it drives, with at most
# RESET_TREE_FANOUT loads a buffer. A reset of N loads therefore takes
# ceil(log(N) / log(RESET_TREE_FANOUT)) levels, and one at least
# (specification, Resets). The buffers that global placement put on these
# nets are taken out first, so that the tree starts from the synchronizer's
# loads alone. The trees are dont_touch from here on: design-rule and timing
# repair leave them as built.

set reset_block [ord::get_db_block]
set reset_dbu [$reset_block getDbUnitsPerMicron]

proc reset_is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Root net of a synchronizer: the output of the cell that its last stage
# drives, where that cell is no register nor buffer (the test mode bypass).
proc reset_root_net {synchronizer} {
    set block [ord::get_db_block]
    set stage ""
    foreach inst [$block getInsts] {
        if {[string match "${synchronizer}.stage2*" [$inst getName]]} {
            set stage $inst
        }
    }
    if {$stage eq ""} {
        error "reset synchronizer $synchronizer has no last stage"
    }
    # Through any buffer that repair put after the last stage
    set roots {}
    set nets [list [[$stage findITerm Q] getNet]]
    set ::reset_feed {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        lappend ::reset_feed $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || $inst eq $stage || [$inst findITerm CLK] ne "NULL"} {
                continue
            }
            if {[reset_is_buffer $inst]} {
                lappend ::reset_feed $inst
                lappend nets [[$inst getFirstOutput] getNet]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend roots [$output getNet]
                }
            }
        }
    }
    if {[llength $roots] != 1} {
        error "reset synchronizer $synchronizer: [llength $roots] root nets, expected one"
    }
    return [lindex $roots 0]
}

# Loads behind the root through buffers, and those buffers
proc reset_loads {root} {
    set loads {}
    set buffers {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[reset_is_buffer $inst]} {
                lappend buffers $inst
                lappend nets [[$inst getFirstOutput] getNet]
            } else {
                lappend loads $iterm
            }
        }
        if {[llength [$net getBTerms]] > 0 && $net ne $root} {
            error "reset net [$net getName] reaches a port"
        }
    }
    return [list $loads $buffers]
}

proc reset_pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Balanced clusters of points {x y item}: cut along the wider side at the
# share of the count that each half's number of clusters takes.
proc reset_clusters {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set first_count [expr {$count / 2}]
    set cut [expr {round([llength $points] * double($first_count) / $count)}]
    return [concat [reset_clusters [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [reset_clusters [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# A legal spot near a point: out of the macros' halos and onto a row
proc reset_legal_point {x y} {
    global reset_block RESET_TREE_MACRO_HALO reset_dbu
    set halo [expr {round($RESET_TREE_MACRO_HALO * $reset_dbu)}]
    foreach inst [$reset_block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x_min [expr {[$box xMin] - $halo}]
        set x_max [expr {[$box xMax] + $halo}]
        set y_min [expr {[$box yMin] - $halo}]
        set y_max [expr {[$box yMax] + $halo}]
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
                [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    set best ""
    foreach row [$reset_block getRows] {
        set box [$row getBBox]
        set near_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
        set near_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
        set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $near_x $near_y]
        }
    }
    return [lrange $best 1 2]
}

proc reset_add_buffer {name master_name x y loads} {
    global reset_block
    set db [ord::get_db]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $reset_block $master $name]
    set net [odb::dbNet_create $reset_block ${name}_net]
    [$inst findITerm X] connect $net
    foreach iterm $loads {
        $iterm connect $net
    }
    lassign [reset_legal_point $x $y] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    foreach group [$reset_block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                break
            }
        }
        if {[$inst getGroup] ne "NULL"} {
            break
        }
    }
    return $inst
}

proc build_reset_tree {synchronizer tag report} {
    global RESET_TREE_LEAF_BUFFER RESET_TREE_BUFFER
    set root [reset_root_net $synchronizer]
    lassign [reset_loads $root] loads buffers
    build_tree $root $loads $buffers $::reset_feed reset $tag $RESET_TREE_LEAF_BUFFER $RESET_TREE_BUFFER $report
}

# Loads of the scan enable behind buffers and inverter pairs, which repair
# puts on such a net, and those cells. Every load must see scan_en itself.
proc scan_enable_loads {root} {
    set loads {}
    set cells {}
    set nets [list $root 0]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[reset_is_buffer $inst] || [regexp {^sg13g2_inv} $master]} {
                lappend cells $inst
                lappend nets [[$inst getFirstOutput] getNet] [expr {$inverted ^ [regexp {^sg13g2_inv} $master]}]
            } elseif {$inverted} {
                error "scan enable reaches [$inst getName] inverted"
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $cells]
}

# The scan enable port drives every scan flip-flop's SCE and the clock gates'
# test enables through a tree of the same kind. Built by design-rule repair
# instead, one leaf joined four read registers at the west end of a channel
# with loads 1,100 um east of them, and its 1,400 um wire reached 2.56 ns of
# slew at sign-off.
proc build_scan_enable_tree {port tag report} {
    global SCAN_TREE_LEAF_BUFFER SCAN_TREE_BUFFER
    set root [[[ord::get_db_block] findBTerm $port] getNet]
    lassign [scan_enable_loads $root] loads cells
    build_tree $root $loads $cells {} scan $tag $SCAN_TREE_LEAF_BUFFER $SCAN_TREE_BUFFER $report
}

proc build_tree {root loads buffers feed kind tag leaf_buffer buffer report} {
    global reset_block RESET_TREE_FANOUT reset_dbu
    foreach iterm $loads {
        $iterm disconnect
    }
    set removed [llength $buffers]
    foreach inst $buffers {
        set net [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    set count [llength $loads]
    if {$count == 0} {
        error "$kind $tag has no loads"
    }
    set levels [expr {max(1, int(ceil(log($count) / log($RESET_TREE_FANOUT) - 1e-9)))}]

    # Level 1 holds the leaves; the highest level has one buffer, which the
    # root drives.
    set points [lmap iterm $loads {list {*}[reset_pin_point $iterm] $iterm}]
    set cells 0
    set tree {}
    for {set level 1} {$level <= $levels} {incr level} {
        set clusters [expr {int(ceil(double([llength $points]) / $RESET_TREE_FANOUT))}]
        if {$level == $levels} {
            set clusters 1
        }
        set master [expr {$level == 1 ? $leaf_buffer : $buffer}]
        set next {}
        set index 0
        foreach cluster [reset_clusters $points $clusters] {
            set sum_x 0.0
            set sum_y 0.0
            foreach point $cluster {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            set x [expr {round($sum_x / [llength $cluster])}]
            set y [expr {round($sum_y / [llength $cluster])}]
            set inst [reset_add_buffer ${kind}_${tag}_l${level}_$index $master $x $y [lmap point $cluster {lindex $point 2}]]
            lappend tree $inst
            lappend next [list {*}[reset_pin_point [$inst findITerm A]] [$inst findITerm A]]
            incr index
            incr cells
        }
        set points $next
        puts $report [format "%s %-6s level %d: %3d %s, at most %d loads each" $kind $tag $level $index $master \
            $RESET_TREE_FANOUT]
    }
    foreach point $points {
        [lindex $point 2] connect $root
    }
    # Held once connected: a dont_touch cell takes no new connection.
    foreach inst $tree {
        $inst setDoNotTouch 1
        [[$inst getFirstOutput] getNet] setDoNotTouch 1
    }
    $root setDoNotTouch 1

    # The feed from the synchronizer to the root is held too. Setup repair
    # once split the bunch synchronizer's output with an inverter pair for
    # its scan load, which gave the tree a second root.
    foreach object $feed {
        $object setDoNotTouch 1
    }
    puts $report [format "%s %-6s root %s, %d loads, %d levels, %d buffers (%d placement buffers removed)" \
        $kind $tag [$root getName] $count $levels $cells $removed]
}

proc build_reset_trees {report_file} {
    global RESET_SYNCHRONIZERS scan_enable_port
    set report [open $report_file w]
    foreach {synchronizer tag} $RESET_SYNCHRONIZERS {
        build_reset_tree $synchronizer $tag $report
    }
    build_scan_enable_tree $scan_enable_port enable $report
    close $report
    puts [exec cat $report_file]
}
