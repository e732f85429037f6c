# ===========================================================================
# clock_tree_finish.tcl : macro clocks, scan links, constraints, repair
# ===========================================================================

source [file join [file dirname [info script]] clock_tree_macros.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# Read again with the tree built, so that clocks are propagated and port
# delays count from the registers' mean arrival at each corner.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Input port buffers
# ---------------------------------------------------------------------------

# Every input that switches must meet a buffer or an inverter first.
# Repair in placement took the port buffer of cfg_rst_n out again, so any
# input whose net reaches other cells gets a buffer back here, kept out of
# later repair.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
                  -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "Ports: [$port getName] buffered by [get_full_name $buffer]"
  }
}

# ---------------------------------------------------------------------------
# Setup and hold at both corners
# ---------------------------------------------------------------------------

repair_timing_helper

# ---------------------------------------------------------------------------
# Hold at the scan chain inputs
# ---------------------------------------------------------------------------

# The functional SDC takes hold off the scan_in ports, while shift times
# them from the mean clock arrival, and the first flip-flop of a chain may
# sit 40 ps later in the tree. Their hold is repaired here against the same
# input delay, and the functional constraints are then read back.
unset_path_exceptions -hold -from [get_ports scan_in*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
