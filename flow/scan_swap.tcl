# ===========================================================================
# scan_swap.tcl : flip-flops replaced by scan flip-flops
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 930 "The design has no scan_en port."
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ---------------------------------------------------------------------------
# DFFHQNxN to SDFHxN
# ---------------------------------------------------------------------------

# The database cannot swap masters whose pins differ. Each flip-flop is
# rebuilt under its own name on its own nets instead. Both cells drive QN
# only, and the function is unchanged while scan_en is low. Spare cells
# keep their tied pins.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {![regsub {^DFFHQNx(\d+)_} $master_name {SDFHx\1_} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 931 "No scan twin $twin_name for [$inst getName]."
  }

  set name  [$inst getName]
  set nets  {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# ---------------------------------------------------------------------------
# Nothing left without a scan twin
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$master isSequential] && ![$master isBlock] &&
      ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::error FLW 932 "Flip-flop [$inst getName] ([$master getName]) is not a scan flip-flop."
  }
}

puts "Scan: $swapped flip-flops replaced by scan flip-flops"
