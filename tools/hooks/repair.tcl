# Setup repair by the layout tool's own option
# Once a path fails, the tool sizes every cell together, most of them on
# paths that met, before detailed routing: in release 1.5 the repair on
# global routes resized 1,949 cells and added 821 buffers (7,818 um2) for 13
# endpoints. -few_cells keeps the changes to the failing paths.
proc repair_setup_failing {margin} {
    repair_timing -setup -setup_margin $margin -skip_pin_swap -few_cells
}
