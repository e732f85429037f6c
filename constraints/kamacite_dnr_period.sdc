# ===========================================================================
# kamacite_dnr_period.sdc : the core clock period of the functional mode
# ===========================================================================

# 1.2 GHz speed grade. Both modes read it: the functional mode clocks clk at
# this period, and the bounds written as one core period follow it in both.
set func_clk_period 833
