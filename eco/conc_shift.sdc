# Scan shift mode after the ECO
# The ECO leaves every shift budget as it was.

source constraints/conc_shift.sdc
