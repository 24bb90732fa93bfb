# Reset trees of a routed layout at one corner: levels, cells, insertion
# delay, worst slew and the recovery (slow) or removal (fast) slack at the
# reset pins, one corner a session, run by make reset-report
#   RESET_DATABASE=build/conc/final.odb RESET_SPEF=build/conc/views/conc_slow.spef
#   RESET_CORNER=slow|fast [RESET_SDC=constraints/conc_func.sdc]
#   [RESET_MIN_RECOVERY=2.25] [RESET_MIN_REMOVAL=0.0] [RESET_REPORT=FILE]
# It fails when a reset has no tree, when a tree is deeper than its loads
# need, when a tree net has no parasitics in the SPEF, when a slew passes
# the Liberty's limit, or when a slack is under its minimum.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "reset report: $name is not set"
    }
    return $default
}

set corner [setting RESET_CORNER ""]
if {$corner ni {slow fast}} {
    error "reset report: RESET_CORNER is $corner, not slow or fast"
}
set timing_corners [list $corner]
source [file join [file dirname [info script]] .. flow read_kit.tcl]

set database [setting RESET_DATABASE ""]
set spef_file [setting RESET_SPEF ""]
set sdc_file [setting RESET_SDC $SDC_FILE]
set min_recovery [setting RESET_MIN_RECOVERY 2.25]
set min_removal [setting RESET_MIN_REMOVAL 0.0]
set report_file [setting RESET_REPORT $BUILD_DIR/reports/reset_report_$corner.txt]

foreach file [list $database $spef_file $sdc_file] {
    if {![file exists $file]} {
        error "reset report: no file $file"
    }
}
read_db $database
source [file join [file dirname [info script]] .. flow reset_tree.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# Nets in the SPEF, through its name map
set spef_nets [dict create]
set name_map [dict create]
set channel [open $spef_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
        dict set name_map $key $name
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
        if {[dict exists $name_map $name]} {
            set name [dict get $name_map $name]
        }
        dict set spef_nets [string map {\\ {}} $name] 1
    }
}
close $channel

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc late_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc worst_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Slew limit: the standard cells' default_max_transition at this corner,
# which the reset pins of the kit's flip-flops also carry
set slew_limit ""
set channel [open [lindex [set [string toupper $corner]_LIB_FILES] 0] r]
while {[gets $channel line] >= 0} {
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> slew_limit]} {
        break
    }
}
close $channel
if {$slew_limit eq ""} {
    error "reset report: no default_max_transition in the $corner Liberty"
}

set failures {}
set output [open $report_file w]
puts $output "Reset trees at the $corner corner, [file tail $database], SPEF [file tail $spef_file]"
puts $output [format "%-6s %6s %6s %6s %7s %10s %10s %10s %10s" reset loads levels bound buffers \
    "insertion" "worst slew" "slew limit" [expr {$corner eq "slow" ? "recovery" : "removal"}]]
foreach {synchronizer tag} $RESET_SYNCHRONIZERS {
    if {[catch {reset_root_net $synchronizer} root]} {
        lappend failures "$tag: $root"
        continue
    }
    # Walk the tree from its root, level by level
    set depth 0
    set buffers 0
    set nets [list $root]
    set level_nets [list $root]
    set loads {}
    while {[llength $level_nets] > 0} {
        set next {}
        foreach net $level_nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[reset_is_buffer $inst]} {
                    incr buffers
                    set out [[$inst getFirstOutput] getNet]
                    lappend next $out
                    lappend nets $out
                } else {
                    lappend loads $iterm
                }
            }
        }
        if {[llength $next] > 0} {
            incr depth
        }
        set level_nets $next
    }
    set count [llength $loads]
    set bound [expr {max(1, int(ceil(log(max($count, 1)) / log($RESET_TREE_FANOUT) - 1e-9)))}]
    if {$buffers == 0} {
        lappend failures "$tag: no tree, its $count loads sit on the root net"
    }
    if {$depth > $bound} {
        lappend failures "$tag: $depth levels, more than the $bound that $count loads need"
    }
    foreach net $nets {
        if {![dict exists $spef_nets [string map {\\ {}} [$net getName]]]} {
            lappend failures "$tag: net [$net getName] has no parasitics in [file tail $spef_file]"
        }
    }
    set root_pin [pin_of [$root getFirstOutput]]
    set root_arrival [late_arrival $root_pin]
    set insertion 0.0
    set slew 0.0
    set limit $slew_limit
    set slack 1e9
    set worst_pin ""
    set reset_pins 0
    foreach iterm $loads {
        set pin [pin_of $iterm]
        set insertion [expr {max($insertion, [late_arrival $pin] - $root_arrival)}]
        set slew [expr {max($slew, [worst_slew $pin])}]
        if {[[$iterm getMTerm] getName] ne "RESET_B"} {
            continue
        }
        incr reset_pins
        set pin_slack [get_property $pin [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]]
        if {$pin_slack < $slack} {
            set slack $pin_slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$reset_pins == 0} {
        lappend failures "$tag: no reset pin among its loads"
    }
    if {$slew > $limit} {
        lappend failures [format "%s: slew %.3f ns over the Liberty's %.3f ns" $tag $slew $limit]
    }
    set minimum [expr {$corner eq "slow" ? $min_recovery : $min_removal}]
    if {$tag eq "core" && $slack < $minimum} {
        lappend failures [format "%s: %s slack %.3f ns under %.3f ns at %s" $tag \
            [expr {$corner eq "slow" ? "recovery" : "removal"}] $slack $minimum $worst_pin]
    } elseif {$slack < 0} {
        lappend failures [format "%s: slack %.3f ns at %s" $tag $slack $worst_pin]
    }
    puts $output [format "%-6s %6d %6d %6d %7d %10.3f %10.3f %10.3f %10.3f" $tag $count $depth $bound $buffers \
        $insertion $slew $limit $slack]
    puts $output "       root [$root getName] from $synchronizer, worst reset pin $worst_pin"
}
puts $output "Recovery minimum for the core reset (slow): $min_recovery ns; removal minimum (fast): $min_removal ns"
foreach failure $failures {
    puts $output "FAIL $failure"
}
close $output
puts [exec cat $report_file]
if {[llength $failures] > 0} {
    error "reset report: [llength $failures] failures, see $report_file"
}
puts "reset report passed"
