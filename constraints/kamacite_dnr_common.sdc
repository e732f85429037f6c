# ===========================================================================
# kamacite_dnr_common.sdc : clocks, ports and crossings of both modes
# ===========================================================================

source /opt/signoff/sdc.tcl

set constraints_dir [file dirname [info script]]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Every pin of each clock tree at most 60 ps of slew, at every corner
set_max_transition 60 -clock_path [all_clocks]

# The flow sets clock_tree_built and reads this file again once the tree
# stands, so the clocks are propagated from then on.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry twice the cell derate.
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# The layout flow leaves scan_en free, with SCAN_ENABLE_FREE=1 in its
# environment, so that repair sees the shift paths and buffers the enable.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]

if {!$scan_enable_free} {
  # scan_en held at the mode's value (0 in func, 1 in shift)
  set_case_analysis $scan_enable_value [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Port loads and drivers
# ---------------------------------------------------------------------------

set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Timing models are written without port drivers, because a driver on the
# clock port would be counted into every arc of the model.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  source [file join $constraints_dir kamacite_dnr_drivers.sdc]
}

# ---------------------------------------------------------------------------
# Ring ports
# ---------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers once the
# tree is built.
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival cfg_clk]

set ring_inputs  [get_ports -filter "direction == input"  ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]

set_input_delay  {*}$ring_clock -max 4500 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ---------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ---------------------------------------------------------------------------

# clk and cfg_clk are asynchronous. Every path from clk to cfg_clk ends in a
# two-flop synchronizer (status, configuration-needed, core-ready and the
# synchronized core reset), so only its delay is bounded, to one core period
# of the functional mode.
set_max_delay $func_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Every path from cfg_clk to clk ends in a two-flop synchronizer or in
# configuration data that the ring holds stable until its request has passed
# a synchronizer. One functional core period keeps the data ahead of the
# request.
set_max_delay $func_clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports cfg_rst_n]

# rst_n and cfg_rst_n are asynchronous and go straight into the two-flop
# synchronizers of their own domains, so only their wire delay is bounded,
# to one functional core period.
set_max_delay $func_clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The synchronizers sample an asynchronous level, so no hold check applies
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

if {$scan_enable_free} {
  set_input_delay {*}$core_clock 0 [get_ports scan_en]
  # While free, scan_en is bounded as an asynchronous input, because the
  # tester moves it only between shift and capture at the 10 ns test clock.
  set_max_delay 4500 -ignore_clock_latency -from [get_ports scan_en]
  # No hold check on the free enable, as for the resets
  set_false_path -hold -from [get_ports scan_en]
}
