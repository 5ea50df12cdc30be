# Die outline that puts the placed cells and macros at 54% of the core, about 4:3

set utilization 0.54
set aspect [expr { 4.0 / 3.0 }]

# Placement grid of flow/macro_place.tcl
set grid_x 0.432
set grid_y 2.16

foreach variable {OUTLINE_ODB OUTLINE_MARGIN} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    utl::error FLW 970 "$variable is not set"
  }
}
set margin $::env(OUTLINE_MARGIN)
if { ![string is double -strict $margin] } {
  utl::error FLW 971 "Core margin '$margin' is not a number"
}

# The core's lower left corner sits at the margin, so the margin itself must be
# on both grids for the whole core to be.
foreach grid [list $grid_x $grid_y] {
  set steps [expr { $margin / $grid }]
  if { abs($steps - round($steps)) > 1e-6 } {
    utl::error FLW 972 "Core margin $margin um is off the $grid um grid"
  }
}

read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  utl::error FLW 973 "$::env(OUTLINE_ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Taps count as cells; fillers and decaps (CORE SPACER) are left out.
set cell_count 0
set tap_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    incr macro_count
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] && ![$master isFiller] } {
    incr cell_count
    if { [$master getType] eq "CORE_WELLTAP" } {
      incr tap_count
    }
    set cell_area [expr { $cell_area + $area }]
  }
}
if { $cell_count == 0 || $macro_count == 0 } {
  utl::error FLW 974 "$::env(OUTLINE_ODB) has $cell_count cells and $macro_count macros"
}
set used [expr { $cell_area + $macro_area }]
set core_needed [expr { $used / $utilization }]

# Exact outline
# Die width w = aspect * h and core (w - 2m)(h - 2m) = core_needed, solved for h.
set sum [expr { 2.0 * $margin * ($aspect + 1.0) }]
set constant [expr { 4.0 * $margin * $margin - $core_needed }]
set exact_height [expr { ($sum + sqrt($sum * $sum - 4.0 * $aspect * $constant)) / (2.0 * $aspect) }]
set exact_width [expr { $aspect * $exact_height }]

# Snapped outline
# The core height goes to the nearest whole 2.16 um, then the core width up to
# the next 0.432 um that keeps utilization at or below the target.
set core_height [expr { round(($exact_height - 2.0 * $margin) / $grid_y) * $grid_y }]
set core_width [expr { ceil($core_needed / $core_height / $grid_x - 1e-9) * $grid_x }]
set die_width [expr { $core_width + 2.0 * $margin }]
set die_height [expr { $core_height + 2.0 * $margin }]
set new_utilization [expr { $used / ($core_width * $core_height) }]

# Current outline
set die [$block getDieArea]
set core [$block getCoreArea]
set current_die_width [expr { [$die dx] / double($dbu) }]
set current_die_height [expr { [$die dy] / double($dbu) }]
set current_core_width [expr { [$core dx] / double($dbu) }]
set current_core_height [expr { [$core dy] / double($dbu) }]
set current_core_area [expr { $current_core_width * $current_core_height }]

puts "Database      $::env(OUTLINE_ODB)"
puts [format "Cells         %d instances (%d taps), %.1f um2" $cell_count $tap_count $cell_area]
puts [format "Macros        %d instances, %.1f um2" $macro_count $macro_area]
puts [format "Core needed   %.1f um2 at %.0f%%, margin %.3f um" $core_needed [expr { 100 * $utilization }] $margin]
puts [format "Exact die     %.3f x %.3f um" $exact_width $exact_height]
puts [format "New core      %.3f x %.3f um, %.1f um2" $core_width $core_height [expr { $core_width * $core_height }]]
puts [format "New die       %.3f x %.3f um, %.1f um2, aspect %.3f" $die_width $die_height \
  [expr { $die_width * $die_height }] [expr { $die_width / $die_height }]]
puts [format "New util      %.2f%%" [expr { 100 * $new_utilization }]]
puts [format "Current die   %.3f x %.3f um, %.1f um2, aspect %.3f" $current_die_width $current_die_height \
  [expr { $current_die_width * $current_die_height }] [expr { $current_die_width / $current_die_height }]]
puts [format "Current core  %.3f x %.3f um, %.1f um2" $current_core_width $current_core_height $current_core_area]
puts [format "Current util  %.2f%%" [expr { 100 * $used / $current_core_area }]]
puts [format "Settings      DIE_WIDTH=%.3f DIE_HEIGHT=%.3f" $die_width $die_height]
