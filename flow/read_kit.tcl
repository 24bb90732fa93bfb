# Kit views and wire parasitics, read by every stage

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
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
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-3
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
