# Scan shift mode of the 150 MHz grade
# Shift runs at 25 MHz in every level, with the same budgets.
source constraints/conc_shift.sdc
