# ===========================================================================
# loop_short_period.sdc : bad input for the loop slack check
# ===========================================================================
# The functional constraints with clk at 600 ps, which the aggregation loop
# cannot meet, so the loop slack check must fail on it.

source [file join [file dirname [info script]] .. .. constraints kamacite_dnr_period.sdc]

set clk_period        600
set cfg_clk_period    10000
set scan_enable_value 0

source [file join [file dirname [info script]] .. .. constraints kamacite_dnr_common.sdc]
