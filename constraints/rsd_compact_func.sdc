# rsd_compact functional mode (ps, fF): the constraints of rsd, whose clocks, uncertainty, variation, drivers, loads
# and port budgets the derivative keeps (specification, section Compact derivative rsd_compact).
source [file join [file dirname [info script]] rsd_func.sdc]

# The clock tree is held to the 60 ps slew limit at every corner, the slow one included, so that the tree is built
# for the slow corner and no corner reads it above the limit that sign-off applies at the typical one.
set_max_transition 60 -clock_path [all_clocks]
