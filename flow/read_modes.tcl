# Functional and shift constraints, with the clock trees built

set ::clock_tree_built 1
read_sdc -mode func $LAYOUT_SDC_FILE

# Hold is repaired in shift mode too. There both clocks have the same period
# and no exception, so the downlink FIFO's crossing paths need hold as well.
read_sdc -mode shift $SHIFT_SDC_FILE
define_scene shift_slow -mode shift -liberty $SLOW_LIB_FILES
define_scene shift_fast -mode shift -liberty $FAST_LIB_FILES
