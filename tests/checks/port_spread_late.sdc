# ===========================================================================
# port_spread_late.sdc : bad input for the clock report's port spread
# ===========================================================================
# The functional constraints with the clock driver of each register that
# launches out_valid derated to four times its delay. Those port registers
# are then clocked far behind the mean arrival of clk, so the clock report
# must fail on it.

source [file join [file dirname [info script]] .. .. constraints kamacite_dnr_func.sdc]

foreach launch [get_fanin -to [get_ports out_valid] -startpoints_only -flat] {
  set leaf_net [get_nets -of_objects $launch]
  set driver   [get_pins -of_objects $leaf_net -filter "direction == output"]
  set leaf     [get_cells -of_objects $driver]
  set_timing_derate -early 4.0 -cell_delay $leaf
  set_timing_derate -late  4.0 -cell_delay $leaf
}
