# Core clock insertion delay and skew at every sink, by corner
#   CLOCK_DATABASE=build/conc/final.odb [CLOCK_SPEF_DIR=build/conc/views] \
#   [CLOCK_MAX_INSERTION=2.7] [CLOCK_MAX_SKEW=0.6], run by make clock-report

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set timing_corners {slow typ fast}
source [file join [file dirname [info script]] .. flow read_kit.tcl]

set database [setting CLOCK_DATABASE $BUILD_DIR/7_cts.odb]
set spef_dir [setting CLOCK_SPEF_DIR ""]
set clock_name [setting CLOCK_NAME $scan_core_clock]
set max_insertion [setting CLOCK_MAX_INSERTION 2.7]
set max_skew [setting CLOCK_MAX_SKEW 0.6]
set report_file [setting CLOCK_REPORT $BUILD_DIR/reports/clock_report.txt]

read_db $database
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# Parasitics
# A routed layout is timed on each corner's SPEF where given, else on a fresh
# extraction; a placed one on estimates.
set clock_net [[[ord::get_db_block] findBTerm $clock_name] getNet]
if {$spef_dir ne ""} {
    foreach corner $timing_corners {
        read_spef -corner $corner $spef_dir/${DESIGN_NAME}_$corner.spef
    }
    set parasitics "SPEF of $spef_dir"
} elseif {[$clock_net getWire] ne "NULL"} {
    extract_routed $RCX_RULES
    set spef_file [file rootname $report_file].spef
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Sinks
# Register and SRAM clock pins. Clock gates pass the clock on and are no sinks.
set sinks {}
foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set passes_clock 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set passes_clock 1
        }
    }
    if {!$passes_clock} {
        lappend sinks $pin
    }
}
if {[llength $sinks] == 0} {
    error "clock $clock_name reaches no register"
}

# Arrival of the rising edge at each sink, midway between early and late so
# that the derates drop out
set head "($clock_name ^) r "
set failures {}
set output [open $report_file w]
puts $output "Clock $clock_name, [llength $sinks] sinks, $parasitics"
puts $output [format "%-6s %10s %10s %8s  %s" corner insertion earliest skew "latest sink / earliest sink"]
foreach corner $timing_corners {
    set latest -1e9
    set earliest 1e9
    set macro_latest -1e9
    set macro_earliest 1e9
    set register_sum 0.0
    set register_count 0
    foreach pin $sinks {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no arrival of $clock_name at [get_full_name $pin] in corner $corner"
        }
        set arrival [expr {($early + $late) / 2.0}]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
        if {[get_property [$pin instance] ref_name] eq $sram_master} {
            set macro_latest [expr {max($macro_latest, $arrival)}]
            set macro_earliest [expr {min($macro_earliest, $arrival)}]
        } else {
            set register_sum [expr {$register_sum + $arrival}]
            incr register_count
        }
    }
    set skew [expr {$latest - $earliest}]
    puts $output [format "%-6s %10.3f %10.3f %8.3f  %s / %s" $corner $latest $earliest $skew $latest_pin $earliest_pin]
    puts $output [format "%-6s SRAM clock pins %.3f to %.3f ns" $corner $macro_earliest $macro_latest]
    puts $output [format "%-6s mean arrival at the %d register clock pins %.3f ns" $corner $register_count \
        [expr {$register_sum / $register_count}]]
    if {$latest > $max_insertion} {
        lappend failures [format "%s: insertion delay %.3f ns over %.3f ns" $corner $latest $max_insertion]
    }
    if {$skew > $max_skew} {
        lappend failures [format "%s: skew %.3f ns over %.3f ns" $corner $skew $max_skew]
    }
}

# Cells of the clock network: every cell with an output that carries the
# clock, buffers, gates and delay cells, by master
set network [dict create]
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
            set master [[$inst getMaster] getName]
            dict incr network $master
            if {[string match sg13g2_dlygate* $master]} {
                incr delay_cells
            }
            break
        }
    }
}
puts $output "clock network cells: [lsort -stride 2 -index 0 $network]"
puts $output "clock network delay cells: $delay_cells"
close $output

set text [read [set file [open $report_file]]]
close $file
puts -nonewline $text
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    error "clock $clock_name misses its limits at [llength $failures] checks"
}
puts [format "PASS: insertion delay within %.2f ns and skew within %.2f ns at every corner" $max_insertion $max_skew]
