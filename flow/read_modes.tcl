# Functional and shift constraints, with the clock trees built

set ::clock_tree_built 1
read_sdc -mode func $LAYOUT_SDC_FILE

# Hold is repaired in shift mode too. There both clocks have the same period
# and no exception, so the downlink FIFO's crossing paths need hold as well.
read_sdc -mode shift $SHIFT_SDC_FILE
define_scene shift_slow -mode shift -liberty $SLOW_LIB_FILES
define_scene shift_fast -mode shift -liberty $FAST_LIB_FILES
set shift_scenes {slow shift_slow fast shift_fast}

# Hold margin at the ports
# The layout's constraints of both modes raise the minimum stream and frame
# port delays by ::port_hold_credit where it is set, so that a hold repair
# with margin M keeps only M less the credit at the ports. Zero reads the
# constraints as sign-off does.
proc port_hold_credit {credit} {
    if {$credit > 0} {
        set ::port_hold_credit $credit
    } else {
        unset -nocomplain ::port_hold_credit
    }
    read_sdc -mode func $::LAYOUT_SDC_FILE
    read_sdc -mode shift $::SHIFT_SDC_FILE
}
