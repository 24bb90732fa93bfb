# Cells and clock tree of a layout, as a table for the ECO's comparisons
#   DUMP_LAYOUT=build/conc_eco/final.def DUMP_TABLE=build/conc_eco/compare/eco.tsv $(LAYOUT) scripts/eco_dump.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(DUMP_LAYOUT)
set table $::env(DUMP_TABLE)
if {![file exists $layout]} {
    error "no layout to read: $layout"
}
if {[file extension $layout] eq ".def"} {
    read_lef $TECH_LEF
    read_lef $SC_LEF
    foreach lef $ADDITIONAL_LEFS {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir [file dirname $table]
set output [open $table w]

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list [format %.3f [expr {$x / $::dbu}]] [format %.3f [expr {$y / $::dbu}]] [$inst getOrient]]
}

# Cells
# Each cell is marked as fill (the flow's fill cells), decoupling (the flow's
# decap cells) or other, so that the comparisons can leave fill out and count
# decoupling cells apart.
set decap_masters [dict keys $decap_cells]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $FILL_CELLS} {
        set kind fill
    } elseif {$master in $decap_masters} {
        set kind decap
    } else {
        set kind logic
    }
    puts $output [join [list cell [$inst getName] $master {*}[place_of $inst] $kind] \t]
}

# Clock tree
# Traced from each clock port. Buffers and inverters (one input, one output,
# no state) and clock gates (CLK to GCLK) pass the clock on. Every other pin
# that a clock net reaches is a sink.
proc passes_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {![$master isSequential] && $inputs == 1 && $outputs == 1} {
        return 1
    }
    return [expr {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"}]
}

set clock_ports [list $scan_core_clock $scan_bunch_clock]
set clock_cells 0
set clock_nets 0
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $port"
    }
    set queue [list [list [$bterm getNet] "port $port"]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net driver
        set queue [lrange $queue 1 end]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend sinks $pin
            if {[passes_clock $iterm]} {
                puts $output [join [list clock_cell [$inst getName] [[$inst getMaster] getName] {*}[place_of $inst]] \t]
                incr clock_cells
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] "[$inst getName]/[[$out getMTerm] getName]"]
                    }
                }
            }
        }
        puts $output [join [list clock_net [$net getName] $driver [join [lsort $sinks] " "]] \t]
        incr clock_nets
    }
}
close $output
puts "$layout: [llength [$block getInsts]] cells, $clock_cells clock cells and $clock_nets clock nets from [join $clock_ports { and }], written to $table"
