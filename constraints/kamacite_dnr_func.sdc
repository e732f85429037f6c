# ===========================================================================
# kamacite_dnr_func.sdc : functional mode constraints
# ===========================================================================

source [file join [file dirname [info script]] kamacite_dnr_period.sdc]

set clk_period        $func_clk_period
set cfg_clk_period    10000
set scan_enable_value 0

source [file join [file dirname [info script]] kamacite_dnr_common.sdc]

# ---------------------------------------------------------------------------
# Pixel streams
# ---------------------------------------------------------------------------

set input_stream_in  [get_ports -filter "direction == input"  in_*]
set input_stream_out [get_ports -filter "direction == output" in_*]

set_input_delay  {*}$core_clock -max 400 $input_stream_in
set_input_delay  {*}$core_clock -min 0   $input_stream_in
set_output_delay {*}$core_clock -max 400 $input_stream_out
set_output_delay {*}$core_clock -min 0   $input_stream_out

set output_stream_in  [get_ports -filter "direction == input"  out_*]
set output_stream_out [get_ports -filter "direction == output" out_*]

set_input_delay  {*}$core_clock -max 500 $output_stream_in
set_input_delay  {*}$core_clock -min 0   $output_stream_in
set_output_delay {*}$core_clock -max 500 $output_stream_out
set_output_delay {*}$core_clock -min 0   $output_stream_out

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

set core_chains_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_chain_in   [get_ports {scan_in[8]}]
set ring_chain_out  [get_ports {scan_out[8]}]

set_input_delay  {*}$core_clock 0 $core_chains_in
set_output_delay {*}$core_clock 0 $core_chains_out
set_input_delay  {*}$ring_clock 0 $ring_chain_in
set_output_delay {*}$ring_clock 0 $ring_chain_out

# With scan_en low, scan_in reaches only the idle scan inputs of the
# flip-flops and scan_out only follows the last flop of each chain. Both are
# bounded as asynchronous ports instead of being timed at the core clock.
set_max_delay 4500 -ignore_clock_latency -from [get_ports scan_in*]
# No hold check on a port that is not sampled in this mode
set_false_path -hold -from [get_ports scan_in*]
# scan_out is read by the tester in shift only
set_max_delay 4500 -ignore_clock_latency -to [get_ports scan_out*]
# No hold check on a port that is not sampled in this mode
set_false_path -hold -to [get_ports scan_out*]
