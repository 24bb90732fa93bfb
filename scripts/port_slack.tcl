# Worst setup and hold slack of each port group at one corner, on the layout,
# parasitics and SRAM views of a sign-off run
#   PORT_RUN=build/signoff/conc PORT_CORNER=slow_1p08V_125C PORT_SDC=constraints/conc_func.sdc

source [file join [file dirname [info script]] .. flow settings.tcl]
set run $::env(PORT_RUN)
set corner $::env(PORT_CORNER)
set sdc $::env(PORT_SDC)
set sram_lib [exec find $run/liberty -name ${sram_master}_[string map {m40C m55C} $corner].lib]
set libs [list $kit/lib/sg13g2_stdcell_$corner.lib $sram_lib]
set layout $run/layout/final.def
set parasitics $run/parasitics/$corner.spef

foreach file [concat $libs [list $layout $parasitics $sdc]] {
    if {![file exists $file]} {
        error "missing input: $file"
    }
}
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc

set groups {
    "stream inputs"   {-from {stream*}}
    "frame outputs"   {-to {frame_*}}
    "downlink inputs" {-from {downlink_data*}}
}
puts [format "%-16s %-16s %10s %10s" corner group "setup ns" "hold ns"]
foreach {group selection} $groups {
    lassign $selection direction pattern
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
        error "no ports match $pattern"
    }
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths $direction $ports -path_delay $delay -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            error "$group: no $delay path"
        }
        lappend slacks [get_property [lindex $paths 0] slack]
    }
    puts [format "%-16s %-16s %10.3f %10.3f" $corner $group {*}$slacks]
}
