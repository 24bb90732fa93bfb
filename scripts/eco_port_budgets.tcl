# Stream and frame port budgets of a functional SDC, as the timing tool applies them
#   BUDGET_DATABASE=build/conc_eco/final.odb BUDGET_SDC=eco/conc_func.sdc [BUDGET_NS=3.6] \
#   [BUDGET_APPLIED=FILE] $(LAYOUT) scripts/eco_port_budgets.tcl
# Every stream input and frame output must have a clk delay of at least BUDGET_NS
# as its maximum and at most 0 as its minimum, the sign-off's reading of a budget.

source [file join [file dirname [info script]] .. flow read_kit.tcl]

set database $::env(BUDGET_DATABASE)
set sdc_file $::env(BUDGET_SDC)
set budget [expr {[info exists ::env(BUDGET_NS)] ? $::env(BUDGET_NS) : 3.6}]
foreach file [list $database $sdc_file] {
    if {![file exists $file]} {
        error "no such file: $file"
    }
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file

# Delays as applied
# The tool writes back every port delay it holds, one line per port, clock
# and side, after all later commands have replaced the earlier ones.
set applied_file [expr {[info exists ::env(BUDGET_APPLIED)] ? $::env(BUDGET_APPLIED) : "[file rootname $database]_port_budgets.sdc"}]
write_sdc $applied_file
set delays [dict create]
set input [open $applied_file]
while {[gets $input line] >= 0} {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\].* -(min|max) .*\[get_ports \{(\S+)\}\]$} \
            $line -> direction value clock side port]} {
        dict lappend delays $port [list $direction $clock $side $value]
    }
}
close $input

# Ports
set failures {}
foreach {label pattern direction} {
    "stream inputs" stream* input
    "frame outputs" frame_* output
} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend ports [$bterm getName]
        }
    }
    if {![llength $ports]} {
        lappend failures "no port matches $pattern"
        continue
    }
    set max_values {}
    set min_values {}
    foreach port $ports {
        set found [expr {[dict exists $delays $port] ? [dict get $delays $port] : {}}]
        set sides {}
        foreach delay $found {
            lassign $delay kind clock side value
            if {$kind ne $direction || $clock ne $scan_core_clock} {
                lappend failures "$port has an $kind delay on $clock"
                continue
            }
            lappend sides $side
            if {$side eq "max"} {
                lappend max_values $value
                if {$value < $budget - 1e-6} {
                    lappend failures [format "%s: maximum %s delay %.3f ns, under %.3f" $port $direction $value $budget]
                }
            } else {
                lappend min_values $value
                if {$value > 1e-6} {
                    lappend failures [format "%s: minimum %s delay %.3f ns, over 0" $port $direction $value]
                }
            }
        }
        if {[lsort -unique $sides] ne {max min}} {
            lappend failures "$port lacks a minimum or maximum $direction delay on $scan_core_clock"
        }
    }
    puts [format "%-14s %3d ports, max %s ns, min %s ns" $label [llength $ports] \
        [join [lsort -unique -real $max_values] /] [join [lsort -unique -real $min_values] /]]
}

# Verdict
foreach failure [lrange $failures 0 19] {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    error "port budgets of $sdc_file: [llength $failures] failures"
}
puts "PASS: every stream input and frame output has at least $budget ns outside the block"
