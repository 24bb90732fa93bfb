# SRAM margins of a routed layout at one corner, one corner a session, run by
# make sram-margins: each macro's clock arrival against the registers' mean,
# the worst read path from its data outputs, and the worst setup (slow) or
# hold (fast) slack at its inputs by pin group.
#   SRAM_DATABASE=build/conc/final.odb SRAM_SPEF=build/conc/views/conc_slow.spef
#   SRAM_CORNER=slow|fast [SRAM_SDC=constraints/conc_func.sdc]
#   [SRAM_MIN_READ=0.0] [SRAM_MIN_INPUT=0.0] [SRAM_REPORT=FILE]
# It fails when a slack is missing or under its minimum: the read slack at
# the slow corner, and every input group's slack.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "SRAM margins: $name is not set"
    }
    return $default
}

set corner [setting SRAM_CORNER ""]
if {$corner ni {slow fast}} {
    error "SRAM margins: SRAM_CORNER is $corner, not slow or fast"
}
set timing_corners [list $corner]
source [file join [file dirname [info script]] .. flow read_kit.tcl]

set database [setting SRAM_DATABASE ""]
set spef_file [setting SRAM_SPEF ""]
set sdc_file [setting SRAM_SDC $SDC_FILE]
set min_read [setting SRAM_MIN_READ 0.0]
set min_input [setting SRAM_MIN_INPUT 0.0]
set report_file [setting SRAM_REPORT $BUILD_DIR/reports/sram_margins_$corner.txt]
foreach file [list $database $spef_file $sdc_file] {
    if {![file exists $file]} {
        error "SRAM margins: no file $file"
    }
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

set block [ord::get_db_block]
set check [expr {$corner eq "slow" ? "max" : "min"}]
set failures {}
set output [open $report_file w]
puts $output "SRAM margins at the $corner corner, [file tail $database], SPEF [file tail $spef_file]"

# Mean clock arrival at the register clock pins
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq $sram_master} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        set sum [expr {$sum + $arrival}]
        incr count
    }
}
if {$count == 0} {
    error "SRAM margins: no register clock arrival"
}
set mean [expr {$sum / $count}]
puts $output [format "mean register clock arrival %.3f ns over %d pins" $mean $count]

proc worst_slack {paths} {
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

puts $output [format "%-34s %8s %8s %10s  %s" macro clock "- mean" "read" "worst $check slack at the inputs by group"]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    incr macros
    set name [$inst getName]
    set clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
    if {![string is double -strict $clock]} {
        error "SRAM margins: no clock arrival at $name/A_CLK"
    }
    set read "-"
    if {$corner eq "slow"} {
        set paths [find_timing_paths -path_delay max -through [get_pins $name/A_DOUT*] -group_path_count 1]
        if {[llength $paths] == 0} {
            error "SRAM margins: no read path from $name"
        }
        set read [worst_slack $paths]
        if {$read < $min_read} {
            lappend failures [format "%s: read slack %.3f ns under %.3f ns" $name $read $min_read]
        }
        set read [format %.3f $read]
    }
    set groups {}
    # The bit mask is tied high (whole-word writes) and has no slack.
    foreach group {A_ADDR A_DIN A_MEN A_WEN A_REN} {
        set pins [get_pins -quiet $name/${group}*]
        if {[llength $pins] == 0} {
            continue
        }
        set worst 1e9
        foreach pin $pins {
            set slack [get_property $pin slack_$check]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
        if {$worst == 1e9} {
            lappend failures "$name: no $check slack at $group"
            continue
        }
        if {$worst < $min_input} {
            lappend failures [format "%s: %s %s slack %.3f ns under %.3f ns" $name $group $check $worst $min_input]
        }
        lappend groups [format "%s %.3f" $group $worst]
    }
    puts $output [format "%-34s %8.3f %+8.3f %10s  %s" $name $clock [expr {$clock - $mean}] $read [join $groups ", "]]
}
if {$macros == 0} {
    error "SRAM margins: no $sram_master in the layout"
}
foreach failure $failures {
    puts $output "FAIL $failure"
}
close $output
puts [exec cat $report_file]
if {[llength $failures] > 0} {
    error "SRAM margins: [llength $failures] failures, see $report_file"
}
