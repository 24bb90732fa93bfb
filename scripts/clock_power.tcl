# Clock network power on a workload, with the tree's cells and timing
#   CLOCK_ACTIVITY=SIGNOFF_RUN/activity/activity.tcl [CLOCK_DATABASE=build/conc/7_cts.odb]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set timing_corners {slow typ}
source [file join [file dirname [info script]] .. flow read_kit.tcl]

set database [setting CLOCK_DATABASE $BUILD_DIR/7_cts.odb]
set activity_file [setting CLOCK_ACTIVITY ""]
set clock_name [setting CLOCK_NAME $scan_core_clock]
if {$activity_file eq "" || ![file readable $activity_file]} {
    error "CLOCK_ACTIVITY must name the activity file of a sign-off run"
}

read_db $database
set ::clock_tree_built 1
read_sdc $SDC_FILE
estimate_parasitics -placement

# Clock cells
# Every cell that drives a clock: buffers and inverters of the trees, and
# the clock gates.
set buffers {}
set gates {}
foreach inst [get_cells *] {
    set drives_clock 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            set drives_clock 1
        }
    }
    if {!$drives_clock} {
        continue
    }
    set cell [get_lib_cells -of_objects $inst]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend buffers $inst
    } else {
        lappend gates $inst
    }
}

# Workload activity
# Registers and clock gates keep their names from one build to the next, but
# tree buffers are new, and an old buffer's name may now stand for another
# branch. Buffer pins therefore take no activity from the file. Those below a
# clock gate follow the gate's output, the rest run at the clock's own rate.
array set activity {}
set file [open $activity_file]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        set activity([string map {\\ {}} $name]) [list $rate $duty]
    }
}
close $file
if {[array size activity] == 0} {
    error "no activity in $activity_file"
}

set tree_pins {}
foreach inst $buffers {
    foreach pin [get_pins -of_objects $inst] {
        dict set tree_pins [get_full_name $pin] 1
    }
}
set annotated 0
foreach pin [get_pins *] {
    set full_name [get_full_name $pin]
    if {[dict exists $tree_pins $full_name]} {
        continue
    }
    set name [string map {\\ {} / .} $full_name]
    if {[info exists activity($name)]} {
        lassign $activity($name) rate duty
        set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
        incr annotated
    }
}

set block [ord::get_db_block]
set gates_without_activity {}
set gated_buffers 0
foreach gate $gates {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set name [string map {\\ {} / .} [get_full_name $output]]
    if {![info exists activity($name)]} {
        lappend gates_without_activity [get_full_name $gate]
        continue
    }
    lassign $activity($name) rate duty
    set pending [list [[$block findInst [get_full_name $gate]] findITerm [get_property $output lib_pin_name]]]
    while {[llength $pending] > 0} {
        set driver [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [$driver getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                continue
            }
            set level_duty $duty
            if {[get_property $cell is_inverter]} {
                set level_duty [expr {1.0 - $duty}]
            }
            foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
                set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $level_duty
            }
            incr gated_buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending $output
                }
            }
        }
    }
}
puts "workload activity on $annotated pins, $gated_buffers buffers below clock gates"
if {[llength $gates_without_activity] > 0} {
    puts "clock gates run at the clock rate, none in the workload: [join $gates_without_activity { }]"
}

# Power at the typical corner
set typical [sta::find_scene typ]
proc sum_power {insts} {
    set total 0.0
    foreach inst $insts {
        set total [expr {$total + [lindex [sta::instance_power $inst $::typical] 3]}]
    }
    return $total
}
set buffer_power [sum_power $buffers]
set gate_power [sum_power $gates]
puts [format "clock power: %.3f mW (%d buffers and inverters %.3f mW, %d clock gates %.3f mW)" \
    [expr {($buffer_power + $gate_power) * 1e3}] [llength $buffers] [expr {$buffer_power * 1e3}] \
    [llength $gates] [expr {$gate_power * 1e3}]]

# Cells by master and by part of the tree
set masters [dict create]
foreach inst $buffers {
    set master [get_property $inst ref_name]
    dict incr masters $master
    dict lappend master_cells $master $inst
}
foreach master [lsort [dict keys $masters]] {
    puts [format "  %-18s %4d  %.3f mW" $master [dict get $masters $master] \
        [expr {[sum_power [dict get $master_cells $master]] * 1e3}]]
}
foreach {part pattern} {trunk {^clock_(root|feed_|trunk|segment_)} taps {^clock_tap_} pads {^clock_pad_}} {
    set members {}
    foreach inst $buffers {
        if {[regexp $pattern [get_full_name $inst]]} {
            lappend members $inst
        }
    }
    puts [format "  %-18s %4d  %.3f mW" $part [llength $members] [expr {[sum_power $members] * 1e3}]]
}

# Fanout
# A leaf net drives registers, SRAMs or clock gates. The trunk's nets count
# towards the largest fanout of any clock net.
set clock_names [dict create]
foreach inst [concat $buffers $gates] {
    dict set clock_names [get_full_name $inst] 1
}
set largest 0
set largest_leaf 0
set leaves 0
dict for {name unused} $clock_names {
    foreach output [[$block findInst $name] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set leaf 0
        set loads 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            if {![dict exists $clock_names [[$iterm getInst] getName]]} {
                set leaf 1
            }
        }
        set largest [expr {max($largest, $loads)}]
        if {$leaf} {
            incr leaves
            set largest_leaf [expr {max($largest_leaf, $loads)}]
        }
    }
}
puts "leaf nets: $leaves, largest leaf fanout $largest_leaf, largest clock fanout $largest"

# Insertion and skew at the slow corner
# Over the register and SRAM clock pins of the core clock, each arrival taken
# midway between early and late so that the derates drop out.
set sinks {}
foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {![dict exists $clock_names [get_full_name [$pin instance]]]} {
        lappend sinks $pin
    }
}
set head "($clock_name ^) r "
set latest -1e9
set earliest 1e9
set register_earliest 1e9
foreach pin $sinks {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock_name at [get_full_name $pin]"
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
    if {![get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} {
        set register_earliest [expr {min($register_earliest, $arrival)}]
    }
}
puts [format "slow corner, %d sinks: insertion %.3f ns (%s), earliest %.3f ns (%s), skew %.3f ns" \
    [llength $sinks] $latest $latest_pin $earliest $earliest_pin [expr {$latest - $earliest}]]
puts [format "slow corner, flip-flops alone: skew %.3f ns" [expr {$latest - $register_earliest}]]
