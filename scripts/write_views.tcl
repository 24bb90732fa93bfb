# Hand-off views: with VIEW_CORNER set, that corner's SPEF and Liberty, else
# the abstract LEF and the SDC of each mode

set view_dir $::env(VIEW_DIR)
set view_corner $::env(VIEW_CORNER)
if {$view_corner ne ""} {
    set timing_corners [list $view_corner]
}
source [file join [file dirname [info script]] .. flow read_kit.tcl]
if {[info exists ::env(SHIFT_SDC_FILE)]} {
    set SHIFT_SDC_FILE $::env(SHIFT_SDC_FILE)
}
set LAYOUT_SDC_FILE $SDC_FILE
read_db $BUILD_DIR/final.odb

if {$view_corner ne ""} {
    # Parasitics
    # The kit's extraction rules are nominal only. Sign-off times the slow
    # corner with their capacitance times 1.12 and the fast one times 0.88,
    # resistance unchanged, so each corner's SPEF carries that factor in its
    # capacitance unit, as the sign-off SPEF files do.
    set capacitance_factor [dict get {slow 1.12 typ 1 fast 0.88} $view_corner]
    set spef $view_dir/${DESIGN_NAME}_$view_corner.spef
    extract_routed $RCX_RULES
    write_spef $spef.nominal
    set nominal [open $spef.nominal]
    set scaled [open $spef w]
    while {[gets $nominal line] >= 0 && ![regexp {^\*C_UNIT (\S+) (\S+)} $line -> unit_value unit]} {
        puts $scaled $line
    }
    if {![info exists unit]} {
        error "no *C_UNIT line in $spef.nominal"
    }
    puts $scaled "*C_UNIT [format %g [expr {$unit_value * $capacitance_factor}]] $unit"
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    file delete $spef.nominal
    read_spef $spef

    # Timing model
    # The driving cells of the ports name the slow library and would be
    # counted into every arc of the model, so the model's SDC leaves them out,
    # also in the project's own SDC files that it sources.
    proc copy_without_drivers {sdc_file output} {
        set input [open $sdc_file]
        foreach line [split [read $input] "\n"] {
            if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
                copy_without_drivers $sourced $output
            } elseif {![string match "set_driving_cell *" [string trim $line]]} {
                puts $output $line
            }
        }
        close $input
    }
    set model_sdc $view_dir/${DESIGN_NAME}_model.sdc
    set output [open $model_sdc w]
    copy_without_drivers $SDC_FILE $output
    close $output
    set ::clock_tree_built 1
    read_sdc $model_sdc
    write_timing_model -corner $view_corner -library_name ${DESIGN_NAME}_$view_corner -cell_name $DESIGN_NAME \
        $view_dir/${DESIGN_NAME}_$view_corner.lib
    exit
}

# Abstract
write_abstract_lef -bloat_occupied_layers $view_dir/$DESIGN_NAME.lef

# Constraints by mode
# The port budgets follow the routed clock arrivals, so the parasitics come
# first.
read_spef $view_dir/${DESIGN_NAME}_slow.spef
source [file join [file dirname [info script]] .. flow read_modes.tcl]
write_sdc -mode func $view_dir/${DESIGN_NAME}_func.sdc
write_sdc -mode shift $view_dir/${DESIGN_NAME}_shift.sdc
