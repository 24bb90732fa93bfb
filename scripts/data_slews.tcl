# Data slews of a routed layout at the slow corner, run by make data-slews.
# This is our own before and after record of the data transition limit, not
# the sign-off's electrical check, which holds the constraints' own limit.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "data slews: $name is not set"
    }
    return $default
}

set timing_corners {slow}
source [file join [file dirname [info script]] .. flow read_kit.tcl]

set database [setting DATA_SLEW_DATABASE ""]
set spef_file [setting DATA_SLEW_SPEF ""]
set sdc_file [setting DATA_SLEW_SDC $SDC_FILE]
set limit [setting DATA_SLEW_LIMIT 1.0]
set report_file [setting DATA_SLEW_REPORT $BUILD_DIR/reports/data_slews.txt]
if {![string is double -strict $limit] || $limit <= 0} {
    error "data slews: DATA_SLEW_LIMIT is $limit, not a slew in ns"
}
foreach file [list $database $spef_file $sdc_file] {
    if {![file exists $file]} {
        error "data slews: no file $file"
    }
}

read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# Clock network
# The nets that carry a clock from its source through the tree buffers and
# the clock gates, as the timer traces them. Their pins are left out.
set clock_pins [dict create]
set clock_nets [sta::find_all_clk_nets]
if {[llength $clock_nets] == 0} {
    error "data slews: no clock net, does [file tail $sdc_file] define the clocks?"
}
foreach net $clock_nets {
    foreach pin [get_pins -quiet -of_objects $net] {
        dict set clock_pins $pin 1
    }
    foreach port [get_ports -quiet -of_objects $net] {
        dict set clock_pins $port 1
    }
}

# Drivers without parasitics
# The timer lists every driver that the SPEF left without parasitics, whole
# or in part. The unused SRAM outputs and the spare cells' outputs drive no
# load and are left out below.
set annotation [sta::redirect_string_begin]
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
set sections {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        lappend sections $kind $count
        set listed($kind) 0
    } elseif {[llength $sections] > 0 && [regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated [string map {\\ {}} $name] $kind
        incr listed($kind)
    } elseif {[string trim $line] ne ""} {
        error "data slews: unparsed line in the parasitic annotation report: $line"
    }
}
if {[llength $sections] != 4} {
    error "data slews: the parasitic annotation report has no counts of unannotated drivers"
}
foreach {kind count} $sections {
    if {$listed($kind) != $count} {
        error "data slews: the annotation report lists $listed($kind) $kind drivers, not the $count it found"
    }
}

# The timer gives NULL for the net of an unconnected pin.
proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

proc load_count {net} {
    set count 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "output"} {
            incr count
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] ne "input"} {
            incr count
        }
    }
    return $count
}

# Slews at every data pin
set failures {}
set thresholds {0.6 0.8 1.0 1.2 1.5}
set over [dict create]
foreach threshold $thresholds {
    dict set over $threshold 0
}
set worst_slew -1.0
set worst_pin ""
set data_pins 0
set untimed_pins 0
set pins_over 0
set net_slews [dict create]
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
    if {[dict exists $clock_pins $pin]} {
        continue
    }
    set name [get_full_name $pin]
    if {[dict exists $unannotated [string map {\\ {}} $name]]} {
        set net [pin_net $pin]
        if {$net ne "" && [load_count $net] > 0} {
            lappend failures "net [get_full_name $net] has no parasitics in [file tail $spef_file]\
                ([dict get $unannotated [string map {\\ {}} $name]] driver)"
        }
    }
    # Pins that no clock reaches, such as the test controls under case
    # analysis, fall outside the limit on the clocks' data paths.
    set arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {[lsearch -regexp $arrivals {^-?INF$}] >= 0 && [lsearch -not -regexp $arrivals {^-?INF$}] < 0} {
        incr untimed_pins
        continue
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "data slews: no slew at $name"
    }
    set slew [expr {max($rise, $fall)}]
    incr data_pins
    foreach threshold $thresholds {
        if {$slew > $threshold} {
            dict incr over $threshold
        }
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin
    }
    if {$slew > $limit} {
        incr pins_over
        set net [pin_net $pin]
        if {$net eq ""} {
            error "data slews: slew [format %.3f $slew] ns at the unconnected pin $name"
        }
        if {![dict exists $net_slews $net] || [lindex [dict get $net_slews $net] 0] < $slew} {
            dict set net_slews $net [list $slew $name]
        }
    }
}
if {$data_pins == 0} {
    error "data slews: no data pin"
}

# Driver, fanout and load of a net
set scene [sta::cmd_scene]
proc net_load {net} {
    set driver "-"
    set cell "port"
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver [get_full_name $pin]
            set cell [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    if {$driver eq "-"} {
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "input"} {
                set driver [get_full_name $port]
            }
        }
    }
    set capacitance [expr {[$net capacitance $::scene max] * 1e12}]
    return [list $driver $cell [load_count $net] $capacitance]
}

# Report
set output [open $report_file w]
puts $output "Data slews at the slow corner, [file tail $database], SPEF [file tail $spef_file], SDC [file tail $sdc_file]"
puts $output [format "limit %.3f ns from DATA_SLEW_LIMIT, %d data pins, %d clock nets and %d pins that no clock reaches left out" \
    $limit $data_pins [llength $clock_nets] $untimed_pins]
puts $output ""
set worst_net [pin_net $worst_pin]
lassign [net_load $worst_net] driver cell fanout capacitance
puts $output [format "worst data slew %.3f ns at %s" $worst_slew [get_full_name $worst_pin]]
puts $output [format "  net %s, driver %s (%s), %d loads, %.4f pF" \
    [get_full_name $worst_net] $driver $cell $fanout $capacitance]
puts $output ""
puts $output [format "%-10s %6s" "slew over" pins]
foreach threshold $thresholds {
    puts $output [format "%7.1f ns %6d" $threshold [dict get $over $threshold]]
}
puts $output ""
puts $output [format "%d pins over the limit on %d nets" $pins_over [dict size $net_slews]]
if {[dict size $net_slews] > 0} {
    puts $output [format "%-8s %-24s %6s %8s  %-40s %s" slew "driver cell" loads "load pF" net "worst pin"]
}
set rows {}
dict for {net entry} $net_slews {
    lappend rows [list {*}$entry $net]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row slew pin net
    lassign [net_load $net] driver cell fanout capacitance
    puts $output [format "%-8.3f %-24s %6d %8.4f  %-40s %s" $slew $cell $fanout $capacitance [get_full_name $net] $pin]
}
if {[dict size $net_slews] > 0} {
    lappend failures [format "%d nets over the data slew limit of %.3f ns, worst %.3f ns at %s" \
        [dict size $net_slews] $limit $worst_slew [get_full_name $worst_pin]]
}
foreach failure $failures {
    puts $output "FAIL $failure"
}
close $output
puts [exec cat $report_file]
if {[llength $failures] > 0} {
    error "data slews: [llength $failures] failures, see $report_file"
}
puts "data slews passed"
