# ===========================================================================
# clock_slew_limit.sdc : bad input for the clock report
# ===========================================================================
# The functional constraints with a clock-path slew limit of 40 ps on clk,
# which the built tree exceeds at the slow corner, so the clock report must
# fail on it.

source [file join [file dirname [info script]] .. .. constraints kamacite_dnr_func.sdc]

set_max_transition -clock_path 40 [get_clocks clk]
