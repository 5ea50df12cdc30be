# Halos around the placed macros
#
# These blockages go in after the macro placer has seen the fixed macros: with
# them in place it finds no room left for the cells (MPL-0065).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Halos
# The halos are the row cuts around each macro (MACRO_ROWS_HALO_X and _Y,
# rounded out to whole rows), which keep standard cells clear of its pin
# edge. As blockages the global placer sees them too; otherwise it counts the
# cut rows as free and overfills the short rows beside the macros past what
# the legalizer can place.
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { max([$core xMin], [$box xMin] - $halo_x) }]
  set y0 [expr { [$box yMin] - $halo_y }]
  set y0 [expr { max([$core yMin], $y0 - ($y0 - [$core yMin]) % $row_height) }]
  set x1 [expr { min([$core xMax], [$box xMax] + $halo_x) }]
  set y1 [expr { [$box yMax] + $halo_y }]
  set y1 [expr { min([$core yMax], $y1 + ($row_height - ($y1 - [$core yMin]) % $row_height) % $row_height) }]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
