# Macro placement from the data flow: data row on the south edge, tag and
# predecode macros above its middle, mirror macros in the north-east band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# Placement grid
# 0.432 um is a whole number of sites (0.054) and M5 tracks (0.048); 2.16 um a
# whole number of rows (0.27) and M4 tracks (0.048), so every fakeram pin,
# which sits on the macro's own M4 pitch, lands on a routing track.
set grid_x 0.432
set grid_y 2.16

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "Macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_width { inst } {
  return [expr { [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc macro_height { inst } {
  return [expr { [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# The fakerams have every signal pin on their west edge. MY turns a macro's
# pins east, so a pair of macros faces each other across a channel.
proc place_facing { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend ::omolon_macros $inst
}

set ::omolon_macros {}
set way_channel 12.0
set select_band 10.8
set north_band 10.8

# Data row
# Each way's lo and hi macros face each other across the way channel, which
# holds that way's address buffers, write data and read gating. The pairs
# stand back to back, flush with the core's south edge.
set pair_width [expr { 2 * [macro_width [find_macro *u_data_way0_lo*]] + $way_channel }]
set x [snap_down [expr { ($core_x0 + $core_x1 - 4 * $pair_width) / 2 }] $grid_x]
set data_y [snap_up $core_y0 $grid_y]
foreach way {0 1 2 3} {
  set west [find_macro *u_data_way${way}_lo*]
  set east [find_macro *u_data_way${way}_hi*]
  place_facing $west $x $data_y MY
  set channel_x0 [expr { $x + [macro_width $west] }]
  set x [snap_up [expr { $channel_x0 + $way_channel }] $grid_x]
  place_facing $east $x $data_y R0
  set x [snap_up [expr { $x + [macro_width $east] }] $grid_x]
}
set data_top [expr { $data_y + [macro_height [find_macro *u_data_way0_lo*]] }]

# Tag and predecode macros
# The tag pair straddles the die's centre line, so that the hit vector from its
# channel reaches the four way channels over about the same distance. The
# predecode pair stands back to back with it on the west, towards the fetch
# response pins. The band below them carries the way select.
set tag_west [find_macro *u_tag_ways01*]
set tag_east [find_macro *u_tag_ways23*]
set predecode_west [find_macro *u_predecode_ways01*]
set predecode_east [find_macro *u_predecode_ways23*]
set middle_y [snap_up [expr { $data_top + $select_band }] $grid_y]
set centre [expr { ($core_x0 + $core_x1) / 2 }]

set x [snap_down [expr { $centre - $way_channel / 2 - [macro_width $tag_west] }] $grid_x]
place_facing $tag_west $x $middle_y MY
set tag_channel_x0 [expr { $x + [macro_width $tag_west] }]
set x [snap_up [expr { $tag_channel_x0 + $way_channel }] $grid_x]
place_facing $tag_east $x $middle_y R0

set x [snap_down [expr { [[$tag_west getBBox] xMin] / double($dbu) - [macro_width $predecode_east] }] $grid_x]
place_facing $predecode_east $x $middle_y R0
set x [snap_down [expr { $x - $way_channel - [macro_width $predecode_west] }] $grid_x]
place_facing $predecode_west $x $middle_y MY

# Mirror macros
# Both stand at the east edge below the north band, pins west towards the
# snoop unit under the snoop pins.
set mirror_upper [find_macro *u_mirror_ways01*]
set mirror_lower [find_macro *u_mirror_ways23*]
set x [snap_down [expr { $core_x1 - [macro_width $mirror_upper] }] $grid_x]
set y [snap_down [expr { $core_y1 - $north_band - [macro_height $mirror_upper] }] $grid_y]
place_facing $mirror_upper $x $y R0
set y [snap_down [expr { $y - $grid_y - [macro_height $mirror_lower] }] $grid_y]
place_facing $mirror_lower $x $y R0

utl::info FLW 912 "Placed [llength $::omolon_macros] macros"
