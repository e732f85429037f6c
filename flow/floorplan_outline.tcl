# ===========================================================================
# floorplan_outline.tcl : die and core from the scan netlist area
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Area of the netlist with every flip-flop as its scan twin
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set flop_count 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]

  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  set name [$master getName]
  if {[regsub {^DFFHQNx(\d+)_} $name {SDFHx\1_} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "No scan twin $twin_name for [$inst getName]."
    }
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    incr flop_count
  } elseif {[$master isSequential] && ![string match ICG* $name]} {
    utl::error FLW 902 "Flip-flop [$inst getName] ($name) has no scan twin."
  }

  set cell_area [expr {$cell_area + $area}]
}

# ---------------------------------------------------------------------------
# Core at the target utilization, die around it
# ---------------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_target / $aspect)}]
set core_height [expr {$core_width * $aspect}]

# Snap the core to whole sites and rows, the margin to whole rows.
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set margin      [expr {round($margin / $row_height) * $row_height}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set derived_die  [format "0 0 %.3f %.3f" $die_width $die_height]
set derived_core [format "%.3f %.3f %.3f %.3f" $margin $margin \
                    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: %d flip-flops as scan flip-flops"  $flop_count]
puts [format "Outline: cells %.1f um2, macros %.1f um2"  $cell_area $macro_area]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" \
        $core_width $core_height $die_width $die_height]
puts [format "Outline: derived utilization %.2f %%" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ---------------------------------------------------------------------------
# Frozen outline
# ---------------------------------------------------------------------------

# Once the outline is frozen, config.mk gives DIE_AREA and CORE_AREA, and the
# derivation above is only reported.
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set frozen_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  puts [format "Outline: frozen core %s, utilization %.2f %%" $::env(CORE_AREA) \
          [expr {100.0 * ($cell_area + $macro_area) / $frozen_area}]]
} else {
  set ::env(DIE_AREA)  $derived_die
  set ::env(CORE_AREA) $derived_core
}

# The floorplan step takes one method only.
unset ::env(CORE_UTILIZATION)
