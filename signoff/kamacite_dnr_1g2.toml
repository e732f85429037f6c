# ===========================================================================
# kamacite_dnr_1g2.toml : sign-off configuration of the block, 1.2 GHz grade
# ===========================================================================

# The block's limits with clk at 0.833 ns in the functional mode
include = "signoff/kamacite_dnr_1g2.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Layout results
# ---------------------------------------------------------------------------

[files]
synth = "build/synth/kamacite_dnr.synth.v"
def   = "build/flow/final/kamacite_dnr.def"
gds   = "build/flow/final/kamacite_dnr.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]
lib   = { slow = "build/views/macros/fakeram7_128x64.lib", typical = "build/views/macros/fakeram7_128x64.lib", fast = "build/views/macros/fakeram7_128x64.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]
lib   = { slow = "build/views/macros/fakeram7_64x256.lib", typical = "build/views/macros/fakeram7_64x256.lib", fast = "build/views/macros/fakeram7_64x256.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib   = { slow = "build/views/macros/fakeregfile_128x64.lib", typical = "build/views/macros/fakeregfile_128x64.lib", fast = "build/views/macros/fakeregfile_128x64.lib" }

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kamacite_dnr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kamacite_dnr_shift.sdc"]

# ---------------------------------------------------------------------------
# Scan added in the layout
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched after the floorplan"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_n_sync.stage1"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_rst_n_sync.stage1"]
modes  = ["func"]
reason = "the ring reset pin is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_rst_n_sync.stage2", "u_rst_n_sync.stage2"]
modes  = ["func"]
reason = "each domain's synchronized reset is synchronized again into the other domain to abandon a transfer there"

[[crossing]]
scheme = "synchroniser"
from   = ["u_aggregate.sum_halved", "u_input.frame_error", "u_ring.acknowledge", "u_ring.config_valid", "u_ring.configuration_needed", "u_ring.request"]
reason = "status levels, the configuration-needed level and the handshake's request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.transfer_data"]
to     = ["u_ring.config_half_height", "u_ring.config_output_range", "u_ring.config_sigma2", "u_ring.status_clear"]
reason = "configuration held stable from request to acknowledge and taken on the core side only when the synchronized request says so"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["in_data[41]", "in_data[42]", "in_data[43]", "in_data[44]", "in_data[45]", "in_data[46]", "in_data[47]", "in_data[48]", "in_data[49]", "in_data[50]", "in_data[51]", "in_data[52]", "in_data[53]", "in_data[54]", "in_data[55]", "in_data[56]", "in_data[57]", "in_data[58]", "in_data[59]", "in_data[60]", "in_data[61]", "in_data[62]", "in_data[63]"]
reason = "in_data[63:41] are reserved and ignored, as the interface specification states"

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------

# Proofs of the bank's forwarding and of the Ling loop adder
[[fault]]
patch   = "tests/faults/bank_bypass.patch"
command = "make formal"
says    = "returned FAIL"

[[fault]]
patch   = "tests/faults/ling_carry.patch"
command = "make formal"
says    = "returned FAIL"

# Forwarding counts of the testbench's dense run
[[fault]]
patch   = "tests/faults/bank_adder_compare.patch"
command = "make bench-dense BENCH_PERIOD=0.833 || { grep 'never taken' build/tb/dense.log; exit 1; }"
says    = "never taken"

# Output checks of the configuration run
[[fault]]
patch   = "tests/faults/range_luma_bound.patch"
command = "make bench-config BENCH_PERIOD=0.833"
says    = "out_data 3ae113ad, expected 3ae113ac"

[[fault]]
patch   = "tests/faults/range_other_entry.patch"
command = "make bench-config BENCH_PERIOD=0.833"
says    = "out_data 1178bfac, expected 1178bfba"

[[fault]]
patch   = "tests/faults/range_transfer_dropped.patch"
command = "make bench-config BENCH_PERIOD=0.833"
says    = "out_data 42de5c2d, expected 440e5c40"

# Ring captures of the configuration and ring reset runs
[[fault]]
patch   = "tests/faults/range_capture_bit.patch"
command = "make bench-config BENCH_PERIOD=0.833"
says    = "OUTPUT_RANGE 0 reserved 0, expected HALF_HEIGHT 4 SIGMA2 64 OUTPUT_RANGE 1"

[[fault]]
patch   = "tests/faults/range_ring_reset.patch"
command = "make bench-reset_ring BENCH_PERIOD=0.833"
says    = "OUTPUT_RANGE 1 reserved 0, expected HALF_HEIGHT 540 SIGMA2 1600 OUTPUT_RANGE 0"

# Reset sweep coverage of the transfer's edges at 0.833 ns
[[fault]]
patch   = "tests/faults/sweep_twelve_points.patch"
command = "make bench-reset_core BENCH_PERIOD=0.833"
says    = "reset sweep: no point acts on core edge 3"

# Four-state reset of the RTL
[[fault]]
patch   = "tests/checks/output_valid_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL"

# Four-state restart after a scan shift
[[fault]]
patch   = "tests/faults/group_gate_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL: after shift"

# Own checks on the routed layout
[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/checks/break_netlist.py cut-link build/flow/final/kamacite_dnr.v build/flow/final/kamacite_dnr.v"
command = "make scan-shift CHECK_NETLIST=build/flow/final/kamacite_dnr.v"
says    = "scan-shift: FAIL, a chain could not be traced"
needs   = ["build/flow/final/kamacite_dnr.v"]

[[fault]]
name    = "scan_enable_held"
build   = "python3 tests/checks/break_netlist.py held-enable build/flow/final/kamacite_dnr.v build/flow/final/kamacite_dnr.v"
command = "make scan-shift CHECK_NETLIST=build/flow/final/kamacite_dnr.v"
says    = "bits wrong"
needs   = ["build/flow/final/kamacite_dnr.v"]

[[fault]]
name    = "all_slvt"
build   = "python3 tests/checks/break_netlist.py all-slvt build/flow/final/kamacite_dnr.v build/flow/final/kamacite_dnr.v"
command = "make check-size CHECK_NETLIST=build/flow/final/kamacite_dnr.v"
says    = "limit 32%: FAIL"
needs   = ["build/flow/final/kamacite_dnr.v"]

[[fault]]
patch   = "tests/faults/loop_short_period.patch"
command = "make loop-slack CHECK_STAGE=route CHECK_CORNERS=slow CHECK_DEF=build/flow/final/kamacite_dnr.def CHECK_SPEF_slow=build/views/kamacite_dnr_ss.spef"
says    = "loop_slack: FAIL, negative loop slack at the slow corner"
needs   = ["build/flow/final/kamacite_dnr.def", "build/views/kamacite_dnr_ss.spef"]

[[fault]]
patch   = "tests/faults/clock_slew_limit.patch"
command = "make clock-report CHECK_STAGE=route CLOCK_CORNERS=slow CHECK_MODES=func CHECK_DEF=build/flow/final/kamacite_dnr.def CHECK_SPEF_slow=build/views/kamacite_dnr_ss.spef"
says    = "over the clock-path slew limit of 40 ps"
needs   = ["build/flow/final/kamacite_dnr.def", "build/views/kamacite_dnr_ss.spef"]

[[fault]]
patch   = "tests/faults/core_utilization.patch"
command = "python3 scripts/check_floorplan.py --def build/flow/kamacite_dnr.place.def --config flow/config.mk --netlist build/flow/results/asap7/kamacite_dnr/base/1_2_yosys.v"
says    = "FAIL  utilization"
needs   = ["build/flow/kamacite_dnr.place.def", "build/flow/results/asap7/kamacite_dnr/base/1_2_yosys.v"]

# ---------------------------------------------------------------------------
# Supply feed at the chip's bumps
# ---------------------------------------------------------------------------

# generated by scripts/bump_sources.py from the routed DEF
[power.sources]
VDD = [
  ["M9", 10.472, 3.945],
  ["M9", 10.472, 11.945],
  ["M9", 10.472, 19.945],
  ["M9", 10.472, 53.945],
  ["M9", 10.472, 61.945],
  ["M9", 10.472, 69.945],
  ["M9", 10.472, 103.945],
  ["M9", 10.472, 111.945],
  ["M9", 10.472, 119.945],
  ["M9", 10.472, 153.945],
  ["M9", 10.472, 161.945],
  ["M9", 10.472, 169.945],
  ["M9", 59.624, 3.945],
  ["M9", 59.624, 11.945],
  ["M9", 59.624, 19.945],
  ["M9", 47.336, 3.945],
  ["M9", 47.336, 11.945],
  ["M9", 47.336, 19.945],
  ["M9", 59.624, 53.945],
  ["M9", 59.624, 61.945],
  ["M9", 59.624, 69.945],
  ["M9", 47.336, 53.945],
  ["M9", 47.336, 61.945],
  ["M9", 47.336, 69.945],
  ["M9", 59.624, 103.945],
  ["M9", 59.624, 111.945],
  ["M9", 59.624, 119.945],
  ["M9", 47.336, 103.945],
  ["M9", 47.336, 111.945],
  ["M9", 47.336, 119.945],
  ["M9", 59.624, 153.945],
  ["M9", 59.624, 161.945],
  ["M9", 59.624, 169.945],
  ["M9", 47.336, 153.945],
  ["M9", 47.336, 161.945],
  ["M9", 47.336, 169.945],
  ["M9", 108.776, 3.945],
  ["M9", 108.776, 11.945],
  ["M9", 108.776, 19.945],
  ["M9", 108.776, 53.945],
  ["M9", 108.776, 61.945],
  ["M9", 108.776, 69.945],
  ["M9", 108.776, 103.945],
  ["M9", 108.776, 111.945],
  ["M9", 108.776, 119.945],
  ["M9", 108.776, 153.945],
  ["M9", 108.776, 161.945],
  ["M9", 108.776, 169.945],
  ["M9", 157.928, 3.945],
  ["M9", 157.928, 11.945],
  ["M9", 157.928, 19.945],
  ["M9", 157.928, 53.945],
  ["M9", 157.928, 61.945],
  ["M9", 157.928, 69.945],
  ["M9", 157.928, 103.945],
  ["M9", 157.928, 111.945],
  ["M9", 157.928, 119.945],
  ["M9", 157.928, 153.945],
  ["M9", 157.928, 161.945],
  ["M9", 157.928, 169.945],
  ["M9", 207.080, 3.945],
  ["M9", 207.080, 11.945],
  ["M9", 207.080, 19.945],
  ["M9", 207.080, 53.945],
  ["M9", 207.080, 61.945],
  ["M9", 207.080, 69.945],
  ["M9", 207.080, 103.945],
  ["M9", 207.080, 111.945],
  ["M9", 207.080, 119.945],
  ["M9", 207.080, 153.945],
  ["M9", 207.080, 161.945],
  ["M9", 207.080, 169.945],
  ["M9", 256.232, 3.945],
  ["M9", 256.232, 11.945],
  ["M9", 256.232, 19.945],
  ["M9", 256.232, 53.945],
  ["M9", 256.232, 61.945],
  ["M9", 256.232, 69.945],
  ["M9", 256.232, 103.945],
  ["M9", 256.232, 111.945],
  ["M9", 256.232, 119.945],
  ["M9", 256.232, 153.945],
  ["M9", 256.232, 161.945],
  ["M9", 256.232, 169.945],
]
VSS = [
  ["M9", 26.360, 3.945],
  ["M9", 26.360, 11.945],
  ["M9", 26.360, 19.945],
  ["M9", 26.360, 53.945],
  ["M9", 26.360, 61.945],
  ["M9", 26.360, 69.945],
  ["M9", 26.360, 103.945],
  ["M9", 26.360, 111.945],
  ["M9", 26.360, 119.945],
  ["M9", 26.360, 153.945],
  ["M9", 26.360, 161.945],
  ["M9", 26.360, 169.945],
  ["M9", 87.800, 3.945],
  ["M9", 87.800, 11.945],
  ["M9", 87.800, 19.945],
  ["M9", 75.512, 3.945],
  ["M9", 75.512, 11.945],
  ["M9", 75.512, 19.945],
  ["M9", 87.800, 53.945],
  ["M9", 87.800, 61.945],
  ["M9", 87.800, 69.945],
  ["M9", 75.512, 53.945],
  ["M9", 75.512, 61.945],
  ["M9", 75.512, 69.945],
  ["M9", 87.800, 103.945],
  ["M9", 87.800, 111.945],
  ["M9", 87.800, 119.945],
  ["M9", 75.512, 103.945],
  ["M9", 75.512, 111.945],
  ["M9", 75.512, 119.945],
  ["M9", 87.800, 153.945],
  ["M9", 87.800, 161.945],
  ["M9", 87.800, 169.945],
  ["M9", 75.512, 153.945],
  ["M9", 75.512, 161.945],
  ["M9", 75.512, 169.945],
  ["M9", 136.952, 3.945],
  ["M9", 136.952, 11.945],
  ["M9", 136.952, 19.945],
  ["M9", 124.664, 3.945],
  ["M9", 124.664, 11.945],
  ["M9", 124.664, 19.945],
  ["M9", 136.952, 53.945],
  ["M9", 136.952, 61.945],
  ["M9", 136.952, 69.945],
  ["M9", 124.664, 53.945],
  ["M9", 124.664, 61.945],
  ["M9", 124.664, 69.945],
  ["M9", 136.952, 103.945],
  ["M9", 136.952, 111.945],
  ["M9", 136.952, 119.945],
  ["M9", 124.664, 103.945],
  ["M9", 124.664, 111.945],
  ["M9", 124.664, 119.945],
  ["M9", 136.952, 153.945],
  ["M9", 136.952, 161.945],
  ["M9", 136.952, 169.945],
  ["M9", 124.664, 153.945],
  ["M9", 124.664, 161.945],
  ["M9", 124.664, 169.945],
  ["M9", 186.104, 3.945],
  ["M9", 186.104, 11.945],
  ["M9", 186.104, 19.945],
  ["M9", 173.816, 3.945],
  ["M9", 173.816, 11.945],
  ["M9", 173.816, 19.945],
  ["M9", 186.104, 53.945],
  ["M9", 186.104, 61.945],
  ["M9", 186.104, 69.945],
  ["M9", 173.816, 53.945],
  ["M9", 173.816, 61.945],
  ["M9", 173.816, 69.945],
  ["M9", 186.104, 103.945],
  ["M9", 186.104, 111.945],
  ["M9", 186.104, 119.945],
  ["M9", 173.816, 103.945],
  ["M9", 173.816, 111.945],
  ["M9", 173.816, 119.945],
  ["M9", 186.104, 153.945],
  ["M9", 186.104, 161.945],
  ["M9", 186.104, 169.945],
  ["M9", 173.816, 153.945],
  ["M9", 173.816, 161.945],
  ["M9", 173.816, 169.945],
  ["M9", 235.256, 3.945],
  ["M9", 235.256, 11.945],
  ["M9", 235.256, 19.945],
  ["M9", 222.968, 3.945],
  ["M9", 222.968, 11.945],
  ["M9", 222.968, 19.945],
  ["M9", 235.256, 53.945],
  ["M9", 235.256, 61.945],
  ["M9", 235.256, 69.945],
  ["M9", 222.968, 53.945],
  ["M9", 222.968, 61.945],
  ["M9", 222.968, 69.945],
  ["M9", 235.256, 103.945],
  ["M9", 235.256, 111.945],
  ["M9", 235.256, 119.945],
  ["M9", 222.968, 103.945],
  ["M9", 222.968, 111.945],
  ["M9", 222.968, 119.945],
  ["M9", 235.256, 153.945],
  ["M9", 235.256, 161.945],
  ["M9", 235.256, 169.945],
  ["M9", 222.968, 153.945],
  ["M9", 222.968, 161.945],
  ["M9", 222.968, 169.945],
]
