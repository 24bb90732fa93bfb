# Kit views and wire parasitics, read by every stage

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] snapshots.tcl]
set_thread_count $THREADS

# Physical views
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}

# Timing views
# Stages time the slow and the fast corner. A script that sets
# timing_corners first loads others, e.g. one corner alone for its views.
if {![info exists timing_corners]} {
    set timing_corners {slow fast}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib [set [string toupper $corner]_LIB_FILES] {
        read_liberty -corner $corner $lib
    }
}

# Layer parasitics
# Per-layer values of the kit's extraction correlation, for the estimates.
# Metal1 carries no signal route, so it keeps the LEF's.
set layer_rc {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-3
}

# Sign-off's corner capacitance
# Sign-off times the slow corner with the extraction's capacitance times
# 1.12 and the fast one times 0.88, resistance unchanged. The repairs on
# global routes and on the routed layout time each corner that way too, so
# that they see the figures that sign-off will read.
set SIGNOFF_CAPACITANCE {slow 1.12 typ 1.0 fast 0.88}

proc signoff_estimates {} {
    foreach corner $::timing_corners {
        set factor [dict get $::SIGNOFF_CAPACITANCE $corner]
        foreach {layer resistance capacitance} $::layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $factor}]
            set scaled($layer) [list $resistance [expr {$capacitance * $factor}]]
        }
        set_wire_rc -corner $corner -signal \
            -h_resistance [lindex $scaled(Metal3) 0] -h_capacitance [lindex $scaled(Metal3) 1] \
            -v_resistance [lindex $scaled(Metal2) 0] -v_capacitance [lindex $scaled(Metal2) 1]
        set_wire_rc -corner $corner -clock \
            -h_resistance [lindex $scaled(Metal5) 0] -h_capacitance [lindex $scaled(Metal5) 1] \
            -v_resistance [lindex $scaled(Metal4) 0] -v_capacitance [lindex $scaled(Metal4) 1]
    }
}

# A copy of a nominal SPEF with the corner's factor in its capacitance unit
proc scale_spef {spef_file corner scaled_file} {
    set factor [dict get $::SIGNOFF_CAPACITANCE $corner]
    set nominal [open $spef_file]
    set scaled [open $scaled_file w]
    while {[gets $nominal line] >= 0 && ![regexp {^\*C_UNIT (\S+) (\S+)} $line -> unit_value unit]} {
        puts $scaled $line
    }
    if {![info exists unit]} {
        close $nominal
        close $scaled
        error "no *C_UNIT line in $spef_file"
    }
    puts $scaled "*C_UNIT [format %g [expr {$unit_value * $factor}]] $unit"
    fcopy $nominal $scaled
    close $nominal
    close $scaled
}

# The nominal SPEF serves every scene, then each corner and the shift
# scene at that corner take the corner's copy.
proc read_signoff_spef {spef_file} {
    read_spef $spef_file
    foreach corner $::timing_corners {
        if {[dict get $::SIGNOFF_CAPACITANCE $corner] != 1.0} {
            scale_spef $spef_file $corner $spef_file.$corner
            read_spef -corner $corner $spef_file.$corner
            if {[info exists ::shift_scenes] && [dict exists $::shift_scenes $corner]} {
                read_spef -corner [dict get $::shift_scenes $corner] $spef_file.$corner
            }
        }
    }
}

# Extraction
# The estimates' cut resistance would also go into the extraction. Sign-off
# extracts with the technology LEF's 20 ohms a cut, which the extraction
# takes here too. With 20 ohms in the estimates as well, the repair after
# the tree rebuilt the reset and scan enable trees, whose recovery paths and
# constant nets the layout tool's timer does not see.
proc extract_routed {rules} {
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance 20.0E-3
    }
    extract_parasitics -ext_model_file $rules
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance 2.0E-3
    }
}

# Placement estimates
# Signal wires average the two lower routing layers, clock wires the two upper
# ones that the tree builder prefers.
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
