# Cells between the stream and frame ports and their registers, with the
# hold that the stream inputs' delay cells buy, at the fast corner. It fails
# when a delay cell drives a frame pin, or when more than PORT_MAX_DELAY_PINS
# stream pins reach their registers through a delay cell.
#   PORT_DATABASE=build/conc/final.odb (or PORT_DEF=FILE) PORT_SPEF=build/conc/views/conc_fast.spef
#   [PORT_SDC=constraints/conc_func.sdc] [PORT_REPORT=FILE] [PORT_MAX_DELAY_PINS=26], run by make port-cells

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "port cells: $name is not set"
    }
    return $default
}

set timing_corners {fast}
source [file join [file dirname [info script]] .. flow read_kit.tcl]

set def_file [expr {[info exists ::env(PORT_DEF)] ? $::env(PORT_DEF) : ""}]
set database [expr {$def_file ne "" ? $def_file : [setting PORT_DATABASE ""]}]
set spef_file [setting PORT_SPEF ""]
set sdc_file [setting PORT_SDC $SDC_FILE]
set report_file [setting PORT_REPORT $BUILD_DIR/reports/port_cells.txt]
set max_delay_pins [setting PORT_MAX_DELAY_PINS 26]
foreach file [list $database $spef_file $sdc_file] {
    if {![file exists $file]} {
        error "port cells: no file $file"
    }
}
if {$def_file ne ""} {
    read_def $def_file
} else {
    read_db $database
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
set block [ord::get_db_block]

proc is_delay_cell {inst} {
    return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Arrival of the clock's rising edge at a pin, early and late
proc clock_arrival {pin} {
    return [list [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]]
}

set output [open $report_file w]
puts $output "Port cells at the fast corner, [file tail $database], SPEF [file tail $spef_file]"

# Frame outputs: the cell that drives each pin
set failures {}
set drivers [dict create]
set frame_ports 0
foreach bterm [$block getBTerms] {
    if {![string match frame_* [$bterm getName]]} {
        continue
    }
    incr frame_ports
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "port cells: [$bterm getName] has no driver"
    }
    dict incr drivers [[[$driver getInst] getMaster] getName]
    if {[is_delay_cell [$driver getInst]]} {
        lappend failures "delay cell [[$driver getInst] getName] drives [$bterm getName]"
    }
}
puts $output "frame outputs: $frame_ports pins, drivers [lsort -stride 2 -index 0 $drivers]"

# Stream inputs: the cells from each pin to its registers, and its hold
set stream_ports 0
set delay_ports 0
set delay_cells 0
set worst_hold 1e9
set worst_bare 1e9
set latest_register 0.0
set kinds [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match stream*_data* $name] && ![string match stream*_valid $name]} {
        continue
    }
    incr stream_ports
    set nets [list [$bterm getNet]]
    set port_delay 0.0
    set port_cells 0
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                dict incr kinds $master
                set output_pin [$inst getFirstOutput]
                if {[is_delay_cell $inst]} {
                    incr port_cells
                    set delay [expr {[get_property [get_pins [pin_name $output_pin]] arrival_min_fall] -
                        [get_property [get_pins [pin_name $iterm]] arrival_min_fall]}]
                    set port_delay [expr {max($port_delay, $delay)}]
                }
                lappend nets [$output_pin getNet]
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                set clock [lindex [clock_arrival [$inst getName]/CLK] 1]
                set latest_register [expr {max($latest_register, $clock)}]
            }
        }
    }
    set hold [get_property [get_ports $name] slack_min]
    if {![string is double -strict $hold]} {
        error "port cells: $name has no hold slack"
    }
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_bare [expr {min($worst_bare, $hold - $port_delay)}]
    if {$port_cells > 0} {
        incr delay_ports
        incr delay_cells $port_cells
    }
}
puts $output "stream inputs: $stream_ports pins, $delay_ports with delay cells ($delay_cells cells), cells on the way [lsort -stride 2 -index 0 $kinds]"
puts $output [format "stream inputs: worst hold %.3f ns, %.3f ns without the largest delay cell of each pin" \
    $worst_hold $worst_bare]
puts $output [format "stream registers: latest clock arrival %.3f ns" $latest_register]

# Hold from the pin registers into the receivers, whose clock paths part at
# the root when the pin registers have a tap of their own, so that the
# derates act on almost all of both
set pin_registers [get_cells -quiet $stream_register_pattern]
if {[llength $pin_registers] == 0} {
    error "port cells: no cell matches $stream_register_pattern"
}
set paths [find_timing_paths -from $pin_registers -path_delay min -group_path_count 1]
if {[llength $paths] == 0} {
    error "port cells: no hold path from the stream pin registers"
}
set path [lindex $paths 0]
puts $output [format "stream pin registers: worst hold %.3f ns, to [get_full_name [get_property $path endpoint]]" \
    [get_property $path slack]]
if {$delay_ports > $max_delay_pins} {
    lappend failures "$delay_ports stream pins reach their registers through a delay cell, more than $max_delay_pins"
}
foreach failure $failures {
    puts $output "FAIL $failure"
}
close $output
puts [exec cat $report_file]
if {[llength $failures] > 0} {
    error "port cells: [llength $failures] failures, see $report_file"
}
