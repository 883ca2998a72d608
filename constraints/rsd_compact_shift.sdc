# rsd_compact scan shift mode (ps, fF): the constraints of rsd, with the clock-path slew limit of the derivative's
# functional mode.
source [file join [file dirname [info script]] rsd_shift.sdc]

set_max_transition 60 -clock_path [all_clocks]
