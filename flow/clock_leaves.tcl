# Leaf buffers of the tree taken down to the size their registers need

# The builder sizes leaves for its own slew aim with room to spare. Each
# round takes every leaf one size down the buffer list and puts back those
# whose loads then pass CTS_LEAF_SLEW at the slow corner, or whose registers
# then arrive after the latest register as built. The taps are matched to
# the latest register later on, so a smaller leaf on that branch would delay
# every register of the clock. Only leaves are resized: smaller cells higher
# up cost more skew than they save.
set block [ord::get_db_block]

proc leaf_load_slew {inst} {
    set worst 0.0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            foreach property {slew_max_rise slew_max_fall} {
                set worst [expr {max($worst, [get_property $pin $property])}]
            }
        }
    }
    return $worst
}

# Register clock pins below a buffer, through further buffers and gates
proc leaf_registers {inst} {
    set registers {}
    set pending [list $inst]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[$load findITerm GCLK] ne "NULL" || [$load findITerm X] ne "NULL"} {
                    lappend pending $load
                } elseif {![[$load getMaster] isBlock]} {
                    lappend registers [get_pins [$load getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
    }
    return $registers
}

proc latest_arrival {pins} {
    set latest -1e9
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# Leaves
# A buffer of the builder that drives a register, an SRAM or a clock gate
set leaves {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $CTS_BUF_LIST $master] < 1 || [regexp {^clock_} [$inst getName]]} {
        continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || ![sta::is_clock [get_pins [$inst getName]/[[$output getMTerm] getName]]]} {
        continue
    }
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal] && [lsearch -exact $CTS_BUF_LIST [[[$iterm getInst] getMaster] getName]] < 0} {
            lappend leaves $inst
            break
        }
    }
}

estimate_parasitics -placement
set leaf_sinks [dict create]
set all_sinks {}
foreach inst $leaves {
    dict set leaf_sinks $inst [leaf_registers $inst]
    lappend all_sinks {*}[dict get $leaf_sinks $inst]
}
set latest_built [latest_arrival $all_sinks]
set resized 0
while {[llength $leaves] > 0} {
    set tried {}
    foreach inst $leaves {
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $CTS_BUF_LIST $master]
        if {$index > 0} {
            replace_cell [get_cells [$inst getName]] [lindex $CTS_BUF_LIST [expr {$index - 1}]]
            lappend tried [list $inst $master]
        }
    }
    estimate_parasitics -placement
    set leaves {}
    foreach entry $tried {
        lassign $entry inst master
        if {[leaf_load_slew $inst] > $CTS_LEAF_SLEW
            || [latest_arrival [dict get $leaf_sinks $inst]] > $latest_built} {
            replace_cell [get_cells [$inst getName]] $master
        } else {
            lappend leaves $inst
            incr resized
        }
    }
}
estimate_parasitics -placement
puts [format "clock leaves resized: %d steps down, latest register as built %.3f ns, now %.3f ns" \
    $resized $latest_built [latest_arrival $all_sinks]]
