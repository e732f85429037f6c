# ===========================================================================
# handoff_block.tcl : LEF abstract and netlist of the routed block
# ===========================================================================

read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Reserved M7 bands
# ---------------------------------------------------------------------------

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] == 0} {
  utl::error FLW 1100 "The routed database holds no M7 reservation."
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every layer in use is blocked over the die, M7 too. The M7 blockage is
# then cut into the columns between the bands, so that the bands stay open
# to the chip's router.
set abstract $::env(HANDOFF_LEF).whole
write_abstract_lef -bloat_occupied_layers $abstract

set columns {}
set west [$die xMin]
foreach band $bands {
  lassign $band band_west band_east
  if {$band_west > $west} {
    lappend columns [list $west $band_west]
  }
  set west $band_east
}
if {$west < [$die xMax]} {
  lappend columns [list $west [$die xMax]]
}

set rectangles ""
foreach column $columns {
  append rectangles [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
                       [expr {double([lindex $column 0]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                       [expr {double([lindex $column 1]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

set channel [open $abstract r]
set text    [read $channel]
close $channel

set pattern {(\n    LAYER M7 ;\n)((?:     RECT [^\n]*\n)+)}
if {![regexp $pattern $text -> header whole]} {
  utl::error FLW 1102 "The abstract has no M7 blockage to cut."
}
set text [string map [list "$header$whole" "$header$rectangles"] $text]

set channel [open $::env(HANDOFF_LEF) w]
puts -nonewline $channel $text
close $channel
file delete $abstract
puts "Abstract: M7 blocked in [llength $columns] columns, [llength $bands] bands open"

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(HANDOFF_NETLIST)
