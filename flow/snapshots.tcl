# Cell snapshots
# Each step that adds, removes or resizes cells writes the instances as they
# stand after it (name, master, lower-left corner in um, orientation) to
# $BUILD_DIR/reports/cells/STEP.tsv, the ECO's in its own build folder.
# scripts/cell_causes.py compares consecutive snapshots and charges each
# change to the step that made it.

proc cell_snapshot {step {build_dir ""}} {
    if {$build_dir eq ""} {
        set build_dir $::BUILD_DIR
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set folder [file join $build_dir reports cells]
    file mkdir $folder
    # The first snapshot of a stage clears the stage's earlier ones, so that
    # a repair round of an older run is not read as this run's.
    set stage [string index $step 0]
    if {![info exists ::snapshot_stages] || $stage ni $::snapshot_stages} {
        lappend ::snapshot_stages $stage
        foreach old [glob -nocomplain -directory $folder $stage*.tsv] {
            file delete $old
        }
    }
    set stream [open [file join $folder $step.tsv] w]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        puts $stream [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
    }
    close $stream
}
