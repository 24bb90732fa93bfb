# Core clock trunk up the SRAM column's east flank, down to the taps of the tree

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# SRAM column
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list [microns [[$inst getBBox] yMin]] $inst]
    }
}
if {[llength $srams] == 0} {
    error "no SRAM in the design"
}
set srams [lsort -real -index 0 $srams]
set column_east 0.0
foreach entry $srams {
    set column_east [expr {max($column_east, [microns [[[lindex $entry 1] getBBox] xMax]])}]
}
set column_bottom [lindex $srams 0 0]

# Channels
# A channel lies between an MX macro (pins up) and the R0 macro above it.
# They are numbered from the top, as the pairs are.
set channels {}
foreach lower [lrange $srams 0 end-1] upper [lrange $srams 1 end] {
    set lower_inst [lindex $lower 1]
    set upper_inst [lindex $upper 1]
    if {[$lower_inst getOrient] eq "MX" && [$upper_inst getOrient] eq "R0"} {
        lappend channels [list [microns [[$lower_inst getBBox] yMax]] [microns [[$upper_inst getBBox] yMin]]]
    }
}
if {[llength $channels] == 0} {
    error "no channel found in the SRAM column"
}

# Sinks
# Every load of the clock port: registers, SRAM clock pins and clock gates,
# each at its pin.
set clock_bterm [$block findBTerm $scan_core_clock]
set clock_net [$clock_bterm getNet]
set pin_box [$clock_bterm getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Branches
# One into the stream gap under the column, at the middle of its sinks' rows,
# and one into each channel, at the channel's middle.
set branches {}
set gap_rows {}
foreach sink $sinks {
    lassign $sink iterm x y
    if {$x < $column_east && $y < $column_bottom} {
        lappend gap_rows $y
    }
}
if {[llength $gap_rows] > 0} {
    set gap_rows [lsort -real $gap_rows]
    lappend branches [list gap [lindex $gap_rows 0] [lindex $gap_rows end]]
}
for {set index 0} {$index < [llength $channels]} {incr index} {
    lappend branches [list channel[expr {[llength $channels] - 1 - $index}] {*}[lindex $channels $index]]
}
set heights {}
foreach branch $branches {
    lassign $branch name bottom top
    lappend heights [expr {($bottom + $top) / 2.0}]
}

# Taps
# A sink in the column joins the branch whose rows it lies in, else the
# nearest. East of the lane the logic region is cut into one band per branch,
# split halfway between branch heights. Each side of a branch has up to five
# taps, for its SRAM clock pins, its clock gates, its registers, the frame
# output registers and the stream pin registers with their gates. The frame registers' tap is matched like the others, so
# that their clock arrives with the registers' latest taps rather than
# wherever their leaves fall in a shared tap's tree: early, their outputs
# change before the frame's hold budget and need hold delay cells. The tree
# builder ends gated branches up to 0.27 ns after free ones below the same
# tap, and taps can be matched afterwards, branches within a tap cannot.
set taps [dict create]
set tap_heights [dict create]
foreach sink $sinks {
    lassign $sink iterm x y
    set nearest 0
    for {set index 1} {$index < [llength $heights]} {incr index} {
        if {abs($y - [lindex $heights $index]) < abs($y - [lindex $heights $nearest])} {
            set nearest $index
        }
    }
    set side east
    if {$x < $column_east} {
        set side west
        foreach branch $branches {
            lassign $branch name bottom top
            if {$y >= $bottom && $y <= $top} {
                set nearest [lsearch -exact $branches $branch]
            }
        }
    }
    set inst [$iterm getInst]
    set kind registers
    if {[[$inst getMaster] isBlock]} {
        set kind srams
    }
    if {[string match $CTS_FRAME_REGISTERS [$inst getName]]} {
        set kind frame
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [sta::is_clock [get_pins [$inst getName]/[[$output getMTerm] getName]]]} {
            set kind gates
        }
    }
    # The pin registers' gates join the stream pin tap. The free pin_idle
    # registers stay with the other registers: the tree builder balances a
    # tap to its gates' clock pins, and they would clock a gate's delay and
    # subtree ahead of the gated pin registers, outside the skew limit.
    if {$kind eq "gates" && [string match $CTS_PIN_REGISTERS [$inst getName]]} {
        set kind pins
    }
    set name clock_tap_${side}_[lindex $branches $nearest 0]_$kind
    dict lappend taps $name $iterm
    dict set tap_heights $name [lindex $heights $nearest]
}

# Cells of the trunk
# Each new buffer is placed where the trunk needs it and legalized later. One
# that lands in a placement region joins that region's group, since no other
# cell may stand there.
set region_groups {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
        foreach box [$region getBoundaries] {
            lappend region_groups [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc add_buffer {name master_name input_net x y} {
    global db block dbu region_groups
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    foreach entry $region_groups {
        lassign $entry group x_min y_min x_max y_max
        if {$x_dbu >= $x_min && $x_dbu < $x_max && $y_dbu >= $y_min && $y_dbu < $y_max} {
            $group addInst $inst
            break
        }
    }
    return $net
}

foreach sink $sinks {
    [lindex $sink 0] disconnect
}

# Root and feed
# From the pin north to the trunk's middle, then west into the lane, with a
# buffer every CTS_TRUNK_SPACING.
set core [$block getCoreArea]
set logic_west [expr {$notch_width + $core_margin_x}]
set lane_x [expr {($column_east + $logic_west) / 2.0}]
set trunk_y [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2.0}]
set root_y [expr {[microns [$core yMin]] + $CTS_ROOT_INSET}]
set trunk_nets [list [add_buffer clock_root $CTS_TRUNK_BUFFER $clock_net $pin_x $root_y]]

set rise [expr {$trunk_y - $root_y}]
set run [expr {$pin_x - $lane_x}]
set feed_length [expr {$rise + $run}]
set steps [expr {int(ceil($feed_length / $CTS_TRUNK_SPACING))}]
for {set index 1} {$index < $steps} {incr index} {
    set along [expr {$feed_length * $index / $steps}]
    if {$along <= $rise} {
        set x $pin_x
        set y [expr {$root_y + $along}]
    } else {
        set x [expr {$pin_x - ($along - $rise)}]
        set y $trunk_y
    }
    lappend trunk_nets [add_buffer clock_feed_$index $CTS_TRUNK_BUFFER [lindex $trunk_nets end] $x $y]
}
lappend trunk_nets [add_buffer clock_trunk $CTS_TRUNK_BUFFER [lindex $trunk_nets end] $lane_x $trunk_y]

# Trunk segments
# Taps stand on the trunk at their branch's height. The library allows a
# fanout of CTS_CLUSTER_SIZE, so the trunk is cut into as many segments as
# that needs, each with a driver at its middle, so that both its ends see
# the same wire.
set tap_order {}
set pin_taps {}
dict for {name iterms} $taps {
    if {[string match *_pins $name]} {
        lappend pin_taps $name
        continue
    }
    lappend tap_order [list [dict get $tap_heights $name] $name]
}
set tap_order [lsort -real -index 0 $tap_order]
set segments [expr {int(ceil([llength $tap_order] / double($CTS_CLUSTER_SIZE)))}]
set per_segment [expr {int(ceil([llength $tap_order] / double($segments)))}]
set trunk_centre_net [lindex $trunk_nets end]

set tap_nets {}
for {set segment 0} {$segment < $segments} {incr segment} {
    set members [lrange $tap_order [expr {$segment * $per_segment}] [expr {($segment + 1) * $per_segment - 1}]]
    set middle [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2.0}]
    set trunk_net [add_buffer clock_segment_[expr {$segment + 1}] $CTS_TRUNK_BUFFER $trunk_centre_net $lane_x $middle]
    lappend trunk_nets $trunk_net
    foreach member $members {
        lassign $member height name
        set tap_net [add_buffer $name $CTS_TAP_BUFFER $trunk_net $lane_x $height]
        foreach iterm [dict get $taps $name] {
            $iterm connect $tap_net
        }
        lappend tap_nets $tap_net
        puts [format "clock tap %-34s %4d sinks at y = %.0f" $name [llength [dict get $taps $name]] $height]
    }
}
# Stream pin taps
# The pin registers' strip lies beside the root, at the south end of the
# feed. Their tap is fed from the root and stands at the middle of its sinks,
# so that it arrives before the taps on the trunk and takes pads up to its
# target, rather than arriving with the trunk's taps, after its target.
foreach name $pin_taps {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [dict get $taps $name] {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    set count [llength [dict get $taps $name]]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set tap_net [add_buffer $name $CTS_TAP_BUFFER [lindex $trunk_nets 0] $x $y]
    foreach iterm [dict get $taps $name] {
        $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
    puts [format "clock tap %-34s %4d sinks at (%.0f, %.0f), fed from the root" $name $count $x $y]
}

global_connect
puts "clock trunk: [expr {[llength $trunk_nets] + [llength $tap_nets]}] buffers, [llength $tap_nets] taps, [llength $sinks] sinks"

# The tree builder works below the taps only: it builds no tree on a net that
# is dont_touch, and would otherwise buffer the trunk again.
foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
}
