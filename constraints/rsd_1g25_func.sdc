# rsd_1g25 functional mode (ps, fF): the constraints of rsd at the grade's clocks, core_clk 800 ps and cfg_clk
# 1600 ps (specification, section Speed grade rsd_1g25). Uncertainty, variation, drivers, loads and the port budgets
# in ps are those of rsd, because the top's paths to the pins do not get faster with this block's clock.
set rsd_core_period 800
source [file join [file dirname [info script]] rsd_func.sdc]

# The clock tree is held to the 60 ps slew limit at every corner, the slow one included, so that no corner reads it
# above the limit that sign-off applies at the typical one.
set_max_transition 60 -clock_path [all_clocks]
