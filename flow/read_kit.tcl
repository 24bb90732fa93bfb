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
# Per-layer values of the kit's extraction correlation. Metal1 carries no
# signal route, so it keeps the LEF's. The cuts keep the technology LEF's
# resistance (20 ohms for Via1 to Via4), which the extraction also reads and
# sign-off extracts with.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05

# Placement estimates
# Signal wires average the two lower routing layers, clock wires the two upper
# ones that the tree builder prefers.
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
