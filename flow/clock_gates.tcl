# Clock gates moved to the middle of their registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each gate goes to the centroid of the clock pins it drives, so that its
# gated net gets a small tree of its own and the free clock carries the
# distance. A gate of a placement region stays where it is if the centroid
# lies outside its region. A gate without one that lands in a region joins
# that region's group, since no other cell may stand there.
set moved 0
foreach cell [get_cells *] {
    if {![get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
        continue
    }
    set gate [$block findInst [get_full_name $cell]]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set box [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]

    set group [$gate getGroup]
    set target_group ""
    foreach candidate [$block getGroups] {
        set region [$candidate getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set target_group $candidate
            }
        }
    }
    if {$group ne "NULL" && $target_group ne $group} {
        continue
    }
    if {$group eq "NULL" && $target_group ne ""} {
        $target_group addInst $gate
    }
    lassign [$gate getLocation] old_x old_y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
    puts [format "clock gate %-48s %3d sinks, moved %.0f um" [$gate getName] $count \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
}
puts "clock gates moved: $moved"
