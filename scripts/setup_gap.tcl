# Setup gap between our routed timing and sign-off's at the slow corner, run
# by make setup-gap (eco-setup-gap for the ECO revision). One session, slow
# Liberty alone, the level's functional SDC and the routed database; the
# SPEFs are read in turn:
#   sign-off's (its extraction with the capacitance times 1.12), read before
#     and again after the SDC as sign-off reads it, which picks the N worst
#     setup endpoints and must give report.json's worst setup slack;
#   our nominal extraction, the one that our flow timed the routed layout on;
#   our extraction times 1.12 (the hand-off views' slow SPEF).
# Per endpoint: the three slacks, the library setup time in each, the worst
# slew net of the sign-off path (driver, load, slew), and the gap (ours minus
# sign-off's) split into the 1.12 capacitance (nominal minus scaled slack,
# less the setup growth it brings), the setup time grown with slew (sign-off
# minus nominal) and the rest (extraction and the like).
#   GAP_RUN=build/signoff/conc [GAP_LEVEL=conc] [GAP_DATABASE=$BUILD_DIR/final.odb]
#   [GAP_SDC=$SDC_FILE] [GAP_NOMINAL_SPEF=$BUILD_DIR/9_eco.spef]
#   [GAP_SCALED_SPEF=$BUILD_DIR/views/conc_slow.spef]
#   [GAP_SIGNOFF_SPEF=$GAP_RUN/parasitics/slow_1p08V_125C.spef]
#   [GAP_SIGNOFF_JSON=$GAP_RUN/report.json] [GAP_COUNT=50] [GAP_CAP_FACTOR=1.12]
#   [GAP_TOLERANCE=0.002] [GAP_REPORT=$BUILD_DIR/reports]
# It writes GAP_REPORT/setup_gap_LEVEL.tsv and .txt, and fails on a missing
# file, a scaled SPEF whose capacitance unit is not the nominal's times the
# factor, a net that one SPEF has and another lacks (the timer would keep the
# parasitics read before) or that a reported path's SPEF lacks, an endpoint
# missing from a timing, or a sign-off worst slack off report.json's by more
# than GAP_TOLERANCE ns. The sign-off column comes from the layout tool's
# timer, which read the worst slack of release 1.4 up to 0.95 ps off
# sign-off's own and single paths up to 2.1 ps off.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "setup gap: $name is not set"
    }
    return $default
}

proc fail {message} {
    error "setup gap: $message"
}

set timing_corners {slow}
source [file join [file dirname [info script]] .. flow read_kit.tcl]

set mode func
set signoff_corner slow_1p08V_125C
set level [setting GAP_LEVEL [file tail $BUILD_DIR]]
set run [setting GAP_RUN ""]
set database [setting GAP_DATABASE $BUILD_DIR/final.odb]
set sdc_file [setting GAP_SDC $SDC_FILE]
set json_file [setting GAP_SIGNOFF_JSON $run/report.json]
set count [setting GAP_COUNT 50]
set factor [setting GAP_CAP_FACTOR 1.12]
set tolerance [setting GAP_TOLERANCE 0.002]
set report_dir [setting GAP_REPORT $BUILD_DIR/reports]
# The timings, in the order read: name, SPEF
set timings [list \
    signoff [setting GAP_SIGNOFF_SPEF $run/parasitics/$signoff_corner.spef] \
    nominal [setting GAP_NOMINAL_SPEF $BUILD_DIR/9_eco.spef] \
    scaled [setting GAP_SCALED_SPEF $BUILD_DIR/views/${DESIGN_NAME}_slow.spef]]

foreach file [concat [list $database $sdc_file $json_file] [dict values $timings]] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}
if {![string is integer -strict $count] || $count < 1} {
    fail "GAP_COUNT is $count"
}

# SPEF nets, through the name map, and the capacitance unit in pF
proc read_spef_nets {file} {
    set nets [dict create]
    set name_map [dict create]
    set unit ""
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] ne "*"} {
            continue
        }
        if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
            if {[dict exists $name_map $name]} {
                set name [dict get $name_map $name]
            }
            dict set nets [string map {\\ {}} $name] 1
        } elseif {[regexp {^(\*\d+)\s+(\S+)\s*$} $line -> key name]} {
            dict set name_map $key $name
        } elseif {$unit eq "" && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value scale]} {
            set scale [dict get {PF 1.0 FF 1e-3} [string toupper $scale]]
            set unit [expr {$value * $scale}]
        }
    }
    close $channel
    if {$unit eq "" || [dict size $nets] == 0} {
        fail "$file has no *C_UNIT line or no *D_NET"
    }
    return [list $unit $nets]
}

foreach {timing spef} $timings {
    lassign [read_spef_nets $spef] unit nets
    dict set spef_unit $timing $unit
    dict set spef_nets $timing $nets
}
set ratio [expr {[dict get $spef_unit scaled] / [dict get $spef_unit nominal]}]
if {abs($ratio - $factor) > 1e-6} {
    fail [format "the scaled SPEF's capacitance unit is %g times the nominal's, not %g" $ratio $factor]
}
# The three SPEFs cover the same nets: a net that a later one lacks would keep
# the parasitics of the one before, and one that sign-off's lacks would be
# timed without wires, also off the paths reported.
foreach {from to} {signoff nominal signoff scaled nominal signoff} {
    set missing {}
    foreach net [dict keys [dict get $spef_nets $from]] {
        if {![dict exists $spef_nets $to $net]} {
            lappend missing $net
        }
    }
    if {[llength $missing] > 0} {
        fail "net [lindex $missing 0] of the $from SPEF has no parasitics in [dict get $timings $to]\
            ([llength $missing] nets in all)"
    }
}

# Sign-off's worst setup slack of this mode and corner
set json [read [set channel [open $json_file r]]]
close $channel
set key setup_slack_${mode}_${signoff_corner}_ns
if {![regexp "\"$key\"\\s*:\\s*(\[-+0-9.eE\]+)" $json -> json_worst]} {
    fail "no $key in $json_file"
}

# Sign-off's own endpoint slacks, to compare with
set tsv_slack [dict create]
set tsv_file $run/timing/$mode/$signoff_corner/sta.tsv
if {[file isfile $tsv_file]} {
    set channel [open $tsv_file r]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lrange $fields 0 1] eq {slack max} && [lindex $fields 2] in {setup "output setup"}} {
            set pin [lindex $fields 5]
            set slack [lindex $fields 4]
            if {![dict exists $tsv_slack $pin] || $slack < [dict get $tsv_slack $pin]} {
                dict set tsv_slack $pin $slack
            }
        }
    }
    close $channel
}

proc with_output {script} {
    with_output_to_variable text $script
    return $text
}

# The worst path to a pin: slack, setup time, startpoint, the data path's
# worst slew at a driver (driver pin, cell, net, load in fF, slew), and the
# nets of the data and clock paths.
proc path_at {pin_object} {
    set pin [get_full_name $pin_object]
    set ends [find_timing_paths -to $pin_object -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    if {[$end is_unconstrained]} {
        return {}
    }
    set result [dict create \
        slack [expr {[$end slack] * 1e9}] \
        setup [expr {[$end margin] * 1e9}] \
        role [$end check_role] \
        start [get_full_name [get_property $end startpoint]]]

    set text [with_output [list report_checks -to $pin_object -path_delay max -format full \
        -fields {slew cap input_pin net} -digits 6]]
    set worst {"" "" "" 0.0 -1.0}
    set driver {}
    set reported_slack ""
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            set driver {}
            set done 1
        }
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line \
                -> cap slew name cell] && ![info exists done]} {
            set driver [list $name $cell "" [expr {$cap * 1e3}] $slew]
            if {$slew > [lindex $worst 4]} {
                set worst $driver
            }
        } elseif {[regexp {^\s*(\S+)\s+\(net\)\s*$} $line -> net] && [llength $driver]
                  && [lindex $worst 0] eq [lindex $driver 0]} {
            lset worst 2 $net
        } elseif {[regexp {^\s*([-0-9.]+)\s+slack\s} $line -> reported_slack]} {
        }
    }
    unset -nocomplain done
    if {[lindex $worst 4] < 0} {
        fail "no driver on the path to $pin"
    }
    if {$reported_slack eq "" || abs($reported_slack - [dict get $result slack]) > 1e-5} {
        fail "the report to $pin gives slack $reported_slack, the path [dict get $result slack]"
    }
    dict set result worst $worst

    set text [with_output [list report_checks -to $pin_object -path_delay max -format full_clock_expanded \
        -fields {net} -digits 6]]
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+\(net\)\s*$} $line -> net]} {
            lappend nets [string map {\\ {}} $net]
        }
    }
    dict set result nets $nets
    return $result
}

read_db $database
set ::clock_tree_built 1
set data [dict create]
set endpoints {}
set pin_of [dict create]
foreach {timing spef} $timings {
    read_spef $spef
    if {$timing eq "signoff"} {
        # As sign-off: its SPEF before the SDC, whose port budgets follow the
        # routed clock arrivals, and again after it, past the ports' loads.
        read_sdc $sdc_file
        set_propagated_clock [all_clocks]
        read_spef $spef
        set overall_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
        set ends [find_timing_paths -path_delay max -sort_by_slack -endpoint_path_count 1 \
            -group_path_count [expr {4 * $count + 100}]]
        foreach end $ends {
            if {[llength $endpoints] >= $count} {
                break
            }
            if {[$end check_role] ni {setup "output setup"}} {
                continue
            }
            set pin [$end pin]
            set name [get_full_name $pin]
            if {![dict exists $pin_of $name]} {
                dict set pin_of $name $pin
                lappend endpoints $name
            }
        }
        if {[llength $endpoints] < $count} {
            fail "sign-off's timing has [llength $endpoints] setup endpoints, $count asked"
        }
    }
    foreach pin $endpoints {
        set path [path_at [dict get $pin_of $pin]]
        if {![dict size $path]} {
            fail "endpoint $pin has no setup path in the $timing timing ([file tail $spef])"
        }
        foreach net [dict get $path nets] {
            if {![dict exists $spef_nets $timing $net]} {
                fail "net $net on the path to $pin has no parasitics in $spef"
            }
        }
        dict set data $pin $timing $path
    }
    puts "$timing timing done: [file tail $spef]"
}

# Sign-off's column against report.json
set worst_signoff 1e9
foreach pin $endpoints {
    set worst_signoff [expr {min($worst_signoff, [dict get $data $pin signoff slack])}]
}
set json_difference [expr {$worst_signoff - $json_worst}]

# Table
file mkdir $report_dir
set tsv_name $report_dir/setup_gap_$level.tsv
set txt_name $report_dir/setup_gap_$level.txt
set tsv [open $tsv_name w]
puts $tsv [join {rank endpoint startpoint role nominal_ns scaled_ns signoff_ns signoff_tsv_ns
    setup_nominal_ns setup_scaled_ns setup_signoff_ns gap_ns cap_part_ns setup_part_ns rest_ns
    driver driver_cell net load_fF slew_ns} \t]
set rows {}
set sums {gap 0.0 cap 0.0 setup 0.0 rest 0.0}
set max_gap -1e9
set tsv_worst_difference 0.0
set tsv_matched 0
set rank 0
foreach pin $endpoints {
    incr rank
    foreach timing {nominal scaled signoff} {
        set path_slack($timing) [dict get $data $pin $timing slack]
        set setup_time($timing) [dict get $data $pin $timing setup]
    }
    set gap [expr {$path_slack(nominal) - $path_slack(signoff)}]
    set setup_growth [expr {$setup_time(scaled) - $setup_time(nominal)}]
    set cap_part [expr {$path_slack(nominal) - $path_slack(scaled) - $setup_growth}]
    set setup_part [expr {$setup_time(signoff) - $setup_time(nominal)}]
    set rest [expr {$gap - $cap_part - $setup_part}]
    foreach {name value} [list gap $gap cap $cap_part setup $setup_part rest $rest] {
        dict set sums $name [expr {[dict get $sums $name] + $value}]
    }
    if {$gap > $max_gap} {
        set max_gap $gap
        set max_gap_pin $pin
    }
    set tsv_value ""
    if {[dict exists $tsv_slack $pin]} {
        set tsv_value [dict get $tsv_slack $pin]
        set tsv_worst_difference [expr {max($tsv_worst_difference, abs($tsv_value - $path_slack(signoff)))}]
        incr tsv_matched
        set tsv_value [format %.6f $tsv_value]
    }
    lassign [dict get $data $pin signoff worst] driver cell net load slew
    set row [list $rank $pin [dict get $data $pin signoff start] [dict get $data $pin signoff role] \
        [format %.6f $path_slack(nominal)] [format %.6f $path_slack(scaled)] [format %.6f $path_slack(signoff)] $tsv_value \
        [format %.6f $setup_time(nominal)] [format %.6f $setup_time(scaled)] [format %.6f $setup_time(signoff)] \
        [format %.6f $gap] [format %.6f $cap_part] [format %.6f $setup_part] [format %.6f $rest] \
        $driver $cell $net [format %.3f $load] [format %.6f $slew]]
    puts $tsv [join $row \t]
    lappend rows $row
}
close $tsv

set n [llength $endpoints]
set txt [open $txt_name w]
puts $txt "Setup gap of $level at the slow corner, mode $mode: the $n worst setup endpoints of sign-off's timing"
puts $txt "  database $database, SDC $sdc_file, Liberty [join [lmap lib $SLOW_LIB_FILES {file tail $lib}] {, }]"
foreach {timing spef} $timings {
    puts $txt [format "  %-8s SPEF %s (*C_UNIT %g pF)" $timing $spef [dict get $spef_unit $timing]]
}
puts $txt [format "  sign-off column's worst %.6f ns, report.json's %s %.6f ns: %+.3f ps; worst setup or recovery slack %.6f ns" \
    $worst_signoff $key $json_worst [expr {$json_difference * 1e3}] $overall_worst]
if {[dict size $tsv_slack]} {
    puts $txt [format "  against sign-off's sta.tsv: %d of %d endpoints found, largest difference %.3f ps" \
        $tsv_matched $n [expr {$tsv_worst_difference * 1e3}]]
}
puts $txt ""
puts $txt [format "summary %s over %d endpoints: gap mean %.3f ns, max %.3f ns (%s)" \
    $level $n [expr {[dict get $sums gap] / $n}] $max_gap $max_gap_pin]
puts $txt [format "  means of its parts: 1.12 capacitance %.3f ns, setup grown with slew %.3f ns, rest %.3f ns" \
    [expr {[dict get $sums cap] / $n}] [expr {[dict get $sums setup] / $n}] [expr {[dict get $sums rest] / $n}]]
puts $txt ""
puts $txt "Slacks and setup times in ns, gap = nominal - sign-off = cap + setup + rest; worst slew net of the sign-off data path: driver cell, load fF, slew ns"
puts $txt [format "%4s %8s %8s %8s  %7s %7s %7s  %7s %7s %7s %7s  %-18s %8s %7s  %s" \
    rank nominal x1.12 signoff "su nom" "su x1.12" "su so" gap cap setup rest "driver cell" "load fF" slew endpoint]
foreach row $rows {
    lassign $row rank pin start role nominal scaled signoff tsv_value su_nominal su_scaled su_signoff gap cap setup rest \
        driver cell net load slew
    puts $txt [format "%4d %8.3f %8.3f %8.3f  %7.3f %7.3f %7.3f  %7.3f %7.3f %7.3f %7.3f  %-18s %8.1f %7.3f  %s" \
        $rank $nominal $scaled $signoff $su_nominal $su_scaled $su_signoff $gap $cap $setup $rest \
        $cell $load $slew $pin]
}
close $txt
puts [exec cat $txt_name]

if {abs($json_difference) > $tolerance + 1e-9} {
    fail [format "the sign-off column's worst setup slack %.6f ns differs from report.json's %.6f ns by %.3f ps, over %.3f ps" \
        $worst_signoff $json_worst [expr {$json_difference * 1e3}] [expr {$tolerance * 1e3}]]
}
