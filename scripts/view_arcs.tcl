# Worst setup slack of the stream and frame ports through a corner's hand-off view, against the sign-off layout
#   ARCS_CORNER=slow ARCS_VIEWS=build/conc/views ARCS_RUN=build/signoff/conc ARCS_WORK=DIR $LAYOUT scripts/view_arcs.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(ARCS_CORNER)
set views $::env(ARCS_VIEWS)
set run $::env(ARCS_RUN)
set work $::env(ARCS_WORK)
set sdc [expr {[info exists ::env(ARCS_SDC)] ? $::env(ARCS_SDC) : "$views/${DESIGN_NAME}_model.sdc"}]
set side [expr {[info exists ::env(ARCS_SIDE)] ? $::env(ARCS_SIDE) : "flat"}]

set groups {
    "stream inputs" -from stream*
    "frame outputs" -to frame_*
}

proc require {files} {
    foreach file $files {
        if {![file isfile $file]} {
            error "missing input: $file"
        }
    }
}

# The SDC is read as before the clock tree, so every port budget counts from
# the clock port. With the tree built, the flat session would count them from
# the register nearest the mean clock arrival, which the view has no
# counterpart for, and the two would differ by that arrival.
proc read_constraints {sdc} {
    set ::clock_tree_built 0
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc worst_setup_slacks {groups} {
    set slacks {}
    foreach {group direction pattern} $groups {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "$group: no port matches $pattern"
        }
        set paths [find_timing_paths $direction $ports -path_delay max -sort_by_slack -group_path_count 1]
        if {![llength $paths]} {
            error "$group: no constrained setup path"
        }
        set slack [get_property [lindex $paths 0] slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "$group: no finite slack ($slack)"
        }
        dict set slacks $group $slack
    }
    return $slacks
}

# View session
# The block is one Liberty cell in a wrapper that brings every port out under
# its own name, so the block's SDC applies unchanged.
if {$side eq "view"} {
    set view_lef $views/$DESIGN_NAME.lef
    set view_lib $views/${DESIGN_NAME}_$corner.lib
    set view_netlist $views/$DESIGN_NAME.v
    require [list $view_lef $view_lib $view_netlist $sdc]

    set ports {}
    set declarations {}
    set netlist [open $view_netlist]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "    $direction $range$name;"
        } elseif {[llength $ports] && [string trim $line] ne ""} {
            break
        }
    }
    close $netlist
    if {![llength $ports]} {
        error "no port declarations in $view_netlist"
    }
    file mkdir $work
    set wrapper $work/${DESIGN_NAME}_view_$corner.v
    set output [open $wrapper w]
    puts $output "module ${DESIGN_NAME}_view ([join $ports {, }]);"
    puts $output [join $declarations "\n"]
    puts $output "    $DESIGN_NAME u_block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
    puts $output "endmodule"
    close $output

    read_lef $TECH_LEF
    read_lef $view_lef
    read_liberty $view_lib
    read_verilog $wrapper
    link_design ${DESIGN_NAME}_view
    read_constraints $sdc
    dict for {group slack} [worst_setup_slacks $groups] {
        puts "view slack: $group: $slack"
    }
    exit
}

# Flat inputs
# The sign-off run's parasitics and its copies of the kit's Liberty, where it
# has one, at the corner's process, voltage and temperature.
set corner_libs [set [string toupper $corner]_LIB_FILES]
if {![regexp {_(slow|typ|fast)_(\w+)\.lib$} [lindex $corner_libs 0] -> kind conditions]} {
    error "no process corner in [lindex $corner_libs 0]"
}
set libs {}
foreach lib $corner_libs {
    set copy [exec find $run/liberty -name [file tail $lib]]
    lappend libs [expr {$copy ne "" ? [lindex $copy 0] : $lib}]
}
set layout $run/layout/final.def
set spef $run/parasitics/${kind}_$conditions.spef
require [concat [list $TECH_LEF $SC_LEF] $ADDITIONAL_LEFS $libs [list $layout $spef $sdc]]

# View timing
# It runs in a session of its own before the layout is loaded here.
set log [exec env ARCS_SIDE=view [info nameofexecutable] -threads $THREADS -no_splash -exit [info script] 2>@1]
puts $log
set view_slacks {}
foreach {line group slack} [regexp -all -line -inline {^view slack: (.+): (\S+)$} $log] {
    dict set view_slacks $group $slack
}

# Flat timing
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $layout
read_spef $spef
read_constraints $sdc
set flat_slacks [worst_setup_slacks $groups]

# Table
puts [format "%-7s %-14s %10s %10s %10s" corner group "view ns" "flat ns" "view-flat"]
foreach {group direction pattern} $groups {
    if {![dict exists $view_slacks $group]} {
        error "$group: the view session gave no slack"
    }
    set view [dict get $view_slacks $group]
    set flat [dict get $flat_slacks $group]
    puts [format "%-7s %-14s %10.3f %10.3f %10.3f" $corner $group $view $flat [expr {$view - $flat}]]
}
