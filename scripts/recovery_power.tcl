# Power of a routed stage at the typical corner, on the workload activity
#   POWER_STAGE=10_recover POWER_ACTIVITY=build/signoff/conc/activity/activity.tcl POWER_REPORT=FILE $(LAYOUT) scripts/recovery_power.tcl

set timing_corners {typ}
source [file join [file dirname [info script]] .. flow read_kit.tcl]

set stage $::env(POWER_STAGE)
set activity_file $::env(POWER_ACTIVITY)
foreach input [list $BUILD_DIR/$stage.odb $BUILD_DIR/$stage.spef $activity_file] {
    if {![file exists $input]} {
        error "missing input $input"
    }
}
read_db $BUILD_DIR/$stage.odb
set ::clock_tree_built 1
read_sdc $SDC_FILE
read_spef $BUILD_DIR/$stage.spef

# Activity
# Toggles per second and duty of each pin, from a sign-off run's simulation
# of the workload. Only the file's set lines are run: its last lines call the
# sign-off tool's own commands.
namespace eval ::so {}
set activity_channel [open $activity_file]
while {[gets $activity_channel line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $activity_channel

set annotated 0
set unannotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    } else {
        incr unannotated
    }
}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}

# Power by group
with_output_to_variable power {
    report_power -corner typ -digits 6
}
puts $power
set report [open $::env(POWER_REPORT) a]
puts $report "$stage: $annotated pins annotated, $unannotated at the default activity"
foreach group {Sequential Combinational Clock Macro Total} {
    regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total
    puts $report [format "  %-14s %9.3f %9.3f %9.4f %9.3f" $group \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
close $report
