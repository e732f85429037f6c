# ===========================================================================
# route_cells.tcl : cells of the routed block by kind
# ===========================================================================

read_db $::env(REPORT_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Names of the synthesized netlist
# ---------------------------------------------------------------------------

set synthesized [dict create]
set netlist [open $::env(SYNTH_NETLIST_COPY) r]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s*\($} $line -> master name] && $master ne "module"} {
    dict set synthesized $name 1
  }
}
close $netlist

# ---------------------------------------------------------------------------
# Kinds
# ---------------------------------------------------------------------------

# Cells the flow added are known by the prefix of their names. The order
# matters: the first pattern that matches gives the kind.
set kinds {
  clock_macro_*    "macro clock buffers"
  clkbuf_*         "clock tree"
  clkload*         "clock tree"
  hold*            "hold buffers"
  scan_enable_*    "scan enable tree"
  port_buffer*     "port buffers"
  input*           "port buffers"
  output*          "port buffers"
  rebuffer*        "repair"
  split*           "repair"
  remap*           "repair"
  clone*           "repair"
  gate_clone*      "repair"
  wire*            "repair"
  load_slew*       "repair"
  *                "other flow cells"
}

set counts [dict create]
set areas  [dict create]
set slvt   0
set logic  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  set name   [string map {\\ ""} [$inst getName]]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]

  if {[$master isBlock]} {
    set kind "macros"
  } elseif {[string match TAPCELL* $cell]} {
    set kind "tap cells"
  } elseif {[string match FILLER* $cell] || [string match DECAP* $cell]} {
    set kind "fillers and decaps"
  } elseif {[dict exists $synthesized $name]} {
    set kind "synthesized"
  } elseif {[string match TIE* $cell]} {
    set kind "tie cells"
  } else {
    foreach {pattern label} $kinds {
      if {[string match $pattern $name]} {
        set kind $label
        break
      }
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]

  if {$kind ni {"macros" "tap cells" "fillers and decaps"}} {
    incr logic
    if {[string match *_SL $cell]} {
      incr slvt
    }
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
puts $report "Cells of the routed block"
puts $report [format "%-24s %9s %12s" kind cells "area um2"]
foreach kind {"synthesized" "clock tree" "macro clock buffers" "hold buffers" "repair"
              "scan enable tree" "port buffers" "tie cells" "other flow cells"
              "tap cells" "fillers and decaps" "macros"} {
  if {[dict exists $counts $kind]} {
    puts $report [format "%-24s %9d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
}
puts $report [format "%-24s %9d" "placed cells" $logic]
puts $report [format "%-24s %9.1f %%" "SLVT share" [expr {100.0 * $slvt / $logic}]]
close $report
