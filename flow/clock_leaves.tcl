# Leaf buffers of the tree taken down to the size their registers need

# The builder sizes leaves for its own slew aim with room to spare. Each
# round takes every leaf one size down the buffer list and puts back those
# whose loads then pass CTS_LEAF_SLEW at the slow corner. Only leaves are
# resized: smaller cells higher up cost more skew than they save.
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
        if {[leaf_load_slew $inst] > $CTS_LEAF_SLEW} {
            replace_cell [get_cells [$inst getName]] $master
        } else {
            lappend leaves $inst
            incr resized
        }
    }
}
estimate_parasitics -placement
puts "clock leaves resized: $resized steps down"
