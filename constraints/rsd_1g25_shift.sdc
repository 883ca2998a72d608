# rsd_1g25 scan shift mode (ps, fF): shift runs at 100 MHz in every grade, so the constraints are those of rsd,
# with the clock-path slew limit of the grade's functional mode.
source [file join [file dirname [info script]] rsd_shift.sdc]

set_max_transition 60 -clock_path [all_clocks]
