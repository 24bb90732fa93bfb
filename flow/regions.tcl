# Region membership of cells that the tools add

# A region takes only the cells of its own group, so a buffer that placement,
# timing repair or the tree builder adds inside a unit would be placed outside
# its region and its wires would cross the region's edge. Before each
# legalization a new cell joins a region's group when every cell that it
# connects to is in that group, or when it already stands inside the region.
proc join_regions {} {
    set block [ord::get_db_block]
    set regions {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region ne "NULL"} {
            lappend regions $group [$region getBoundaries]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend groups NULL
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend groups [[$other getInst] getGroup]
                }
            }
        }
        set groups [lsort -unique $groups]
        set target NULL
        if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
            set target [lindex $groups 0]
        } else {
            lassign [$inst getLocation] x y
            foreach {group boxes} $regions {
                foreach box $boxes {
                    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                        set target $group
                    }
                }
            }
        }
        if {$target ne "NULL"} {
            $target addInst $inst
            incr joined
        }
    }
    puts "cells joined to a region: $joined"
}

# Test control trees
# Nets and buffers from the scan enable and test mode ports down to their
# loads. Timing repair sees them as constants, so they are held dont_touch
# while it runs.
proc hold_test_trees {held} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {scan_en test_mode} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set count 0
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        $net setDoNotTouch $held
        incr count
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                continue
            }
            $inst setDoNotTouch $held
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "test control trees [expr {$held ? "held" : "released"}]: $count nets"
}
