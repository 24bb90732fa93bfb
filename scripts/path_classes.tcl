# Setup endpoints under a limit at the slow corner, grouped by class of path:
# the SRAM read, stream inputs, frame outputs, configuration into each unit,
# the finders, the alignment unit, else the end register's unit.
#   PATHS_DATABASE=build/conc_150/final.odb PATHS_SDC=constraints/conc_150_func.sdc
#   [PATHS_SPEF=build/conc_150/9_eco.spef, else placement estimates] [PATHS_LIMIT=0.95]
#   $LAYOUT scripts/path_classes.tcl
set timing_corners {slow}
source [file join [file dirname [info script]] .. flow read_kit.tcl]
foreach name {PATHS_DATABASE PATHS_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "path classes: $name is not set or names no file"
    }
}
read_db $::env(PATHS_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PATHS_SPEF)]} {
    read_spef $::env(PATHS_SPEF)
} else {
    estimate_parasitics -placement
}
set limit [expr {[info exists ::env(PATHS_LIMIT)] ? $::env(PATHS_LIMIT) : 0.95}]
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set classes [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string match *u_macro* $start]} {
        set class "sram read"
    } elseif {[string match stream* $start]} {
        set class "stream input"
    } elseif {[string match frame_* $end]} {
        set class "frame output"
    } elseif {[string match *u_config* $start]} {
        set class "config into [join [lrange [split $end .] 0 1] .]"
    } elseif {[string match *g_finder* $end]} {
        set class finder
    } elseif {[string match u_align.* $end]} {
        set class align
    } else {
        regsub {^(g_chip\[\d\]\.u_\w+|u_\w+(\.\w+)?).*} $end {\1} class
        regsub {g_chip\[\d\]} $class {g_chip[*]} class
    }
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 1e9 "" ""]
    }
    lassign [dict get $classes $class] count worst worst_start worst_end
    incr count
    if {$slack < $worst} {
        lassign [list $slack $start $end] worst worst_start worst_end
    }
    dict set classes $class [list $count $worst $worst_start $worst_end]
}
puts "endpoints under $limit ns: [llength $paths]"
dict for {class entry} $classes {
    lassign $entry count worst start end
    puts [format "%-40s %4d  worst %+.3f  %s -> %s" $class $count $worst $start $end]
}
