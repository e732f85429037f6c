# ===========================================================================
# pdn.tcl : power grid, rails to M9 straps
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# M9 straps in the open M7 bands
# ---------------------------------------------------------------------------

# A VDD and VSS strap pair repeats at the band period of 192 M7 tracks
# (12.288 um), centred between two whole bands, so every via stack from M6
# to M9 stays clear of the reserved tracks. The east band lies between the
# last pair.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
}
set reserved [lsort -integer -index 0 $reserved]
if {[llength $reserved] < 2} {
  utl::error FLW 940 "The M7 reservation is missing, so the M9 straps have no place."
}

set strap_width   1.6
set strap_spacing 2.0
set band_period   [expr {double([lindex $reserved 1 0] - [lindex $reserved 0 0]) / $dbu}]
set first_open    [expr {([lindex $reserved 0 1] + [lindex $reserved 1 0]) / 2.0 / $dbu}]
set pair_half     [expr {$strap_width + $strap_spacing / 2}]

# Strap offsets count from the core's edge to the centre of the first strap.
set core_x0 [expr {double([$core xMin]) / $dbu}]
set m9_offset [expr {$first_open - $pair_half + $strap_width / 2 - $core_x0}]
while {$m9_offset < $strap_width / 2} {
  set m9_offset [expr {$m9_offset + $band_period}]
}

# The M6 VSS straps sit nearly half a pitch from the VDD ones, so that each
# M8 strap can run over the M6 strap of its own net and keep 1 um to the
# other net's M8 strap. The M8 straps carry the current sideways, from the
# M9 straps that have bumps to those that have none, so they are as wide as
# that spacing allows.
set m6_width   0.288
set m6_spacing 2.4
set m6_pitch   5.4
set m6_offset  0.513
set m8_width   1.68
set m8_spacing [expr {$m6_width + $m6_spacing - $m8_width}]
set m8_offset  $m6_offset

# M7 is at most 0.64 um wide, so each M9 strap has two M7 straps under it,
# 0.544 um wide (an odd multiple of 32 nm), one at each edge. They join M6
# to M8 under the M9 straps, inside the open bands. Their edges lie on the
# 32 nm grid that M7 needs, so the VSS ones sit 16 nm west of centre.
set m7_width   0.544
set m7_grid    0.032
set m7_edge    [expr {$core_x0 + $m9_offset - $strap_width / 2}]
set m7_edge    [expr {round($m7_edge / $m7_grid) * $m7_grid}]
set m7_offset  [expr {$m7_edge + $m7_width / 2 - $core_x0}]
set m7_spacing [expr {floor(($strap_width + $strap_spacing) / $m7_grid) * $m7_grid - $m7_width}]
set m7_inner   [expr {$strap_width - $m7_width}]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Rails and the M5 and M6 straps follow the platform's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_period -offset $m7_offset
add_pdn_stripe -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_period \
  -offset [expr {$m7_offset + $m7_inner}]
add_pdn_stripe -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m6_pitch -offset $m8_offset
add_pdn_stripe -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $band_period -offset $m9_offset

add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}

# The default via arrays break the cut spacing. On the M6 straps V6 takes
# the wide cut class, 288 nm long, whose ends must stand 45 nm apart, so its
# pitch along the strap is 0.34 um. V7 and V8 keep 0.114 um, which the GDS
# check of the wires needs.
add_pdn_connect -layers {M6 M7} -cut_pitch {0.34 0.114}
add_pdn_connect -layers {M7 M8} -cut_pitch {0.34 0.114}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# The macros bring their supply as M4 rails, which the M5 straps cross.
define_pdn_grid -name macros -macro -default -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
