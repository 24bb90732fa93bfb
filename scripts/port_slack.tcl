# Worst setup and hold slack of each port group at one corner, on the layout,
# parasitics and SRAM views of a sign-off run
#   PORT_RUN=build/signoff/conc PORT_CORNER=slow_1p08V_125C PORT_SDC=constraints/conc_func.sdc \
#       openroad -no_splash -exit scripts/port_slack.tcl

set run $::env(PORT_RUN)
set corner $::env(PORT_CORNER)
set sdc $::env(PORT_SDC)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set libs [list \
    $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib \
    [exec find $run/liberty -name RM_IHPSG13_1P_256x64_c2_bm_bist_[string map {m40C m55C} $corner].lib]]

foreach file [concat $libs [list $run/layout/final.odb $run/parasitics/$corner.spef $sdc]] {
    if {![file exists $file]} {
        error "missing input: $file"
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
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
