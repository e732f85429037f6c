# ===========================================================================
# kamacite_dnr_shift.sdc : scan shift mode constraints
# ===========================================================================

source [file join [file dirname [info script]] kamacite_dnr_period.sdc]

set clk_period        10000
set cfg_clk_period    10000
set scan_enable_value 1

source [file join [file dirname [info script]] kamacite_dnr_common.sdc]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set core_chains_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_clock -max 4500 $core_chains_in
set_input_delay  {*}$core_clock -min 0    $core_chains_in
set_output_delay {*}$core_clock -max 4500 $core_chains_out
set_output_delay {*}$core_clock -min 0    $core_chains_out

set ring_chain_in  [get_ports {scan_in[8]}]
set ring_chain_out [get_ports {scan_out[8]}]

set_input_delay  {*}$ring_clock -max 4500 $ring_chain_in
set_input_delay  {*}$ring_clock -min 0    $ring_chain_in
set_output_delay {*}$ring_clock -max 4500 $ring_chain_out
set_output_delay {*}$ring_clock -min 0    $ring_chain_out

# ---------------------------------------------------------------------------
# Pixel streams
# ---------------------------------------------------------------------------

set stream_inputs  [get_ports -filter "direction == input"  {in_* out_*}]
set stream_outputs [get_ports -filter "direction == output" {in_* out_*}]

set_input_delay  {*}$core_clock 0 $stream_inputs
set_output_delay {*}$core_clock 0 $stream_outputs

# With scan_en high every flip-flop loads its scan input, so nothing that
# the streams carry is captured. Their ports are bounded instead of budgeted.
set_max_delay 4500 -ignore_clock_latency -from $stream_inputs
# No hold check on a port that is not sampled in this mode
set_false_path -hold -from $stream_inputs
# The stream outputs are not read in this mode
set_max_delay 4500 -ignore_clock_latency -to $stream_outputs
# No hold check on a port that is not sampled in this mode
set_false_path -hold -to $stream_outputs
