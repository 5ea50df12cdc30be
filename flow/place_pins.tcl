# Pins in the order of the pin order file, spread over their edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Pin order
set pins_by_edge [dict create north {} south {} east {} west {}]
set listed [dict create]
set order_file [open $::env(OMOLON_PIN_ORDER)]
while { [gets $order_file line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [llength $line] != 2 || ![dict exists $pins_by_edge [lindex $line 0]] } {
    utl::error FLW 901 "Pin order line not understood: $line"
  }
  lassign $line edge pin
  if { [dict exists $listed $pin] } {
    utl::error FLW 902 "Pin $pin is listed twice in the pin order"
  }
  if { [$block findBTerm $pin] eq "NULL" } {
    utl::error FLW 903 "Pin $pin of the pin order is not a port of [$block getName]"
  }
  dict set listed $pin $edge
  dict lappend pins_by_edge $edge $pin
}
close $order_file

foreach bterm [$block getBTerms] {
  set sig_type [$bterm getSigType]
  if { $sig_type eq "POWER" || $sig_type eq "GROUND" } {
    continue
  }
  if { ![dict exists $listed [$bterm getName]] } {
    utl::error FLW 904 "Port [$bterm getName] is missing from the pin order"
  }
}

# Layers and spans
# North and south pins alternate between M5 and M7, east and west pins
# between M4 and M6, so that neighbours on one layer stand two slots apart.
# Pins span the core's edge, which keeps them clear of the die corners.
set edge_layers {north {M5 M7} south {M5 M7} east {M4 M6} west {M4 M6}}
set pin_length 0.24
set spans [dict create \
  north [list [$core xMin] [$core xMax]] \
  south [list [$core xMin] [$core xMax]] \
  west [list [$core yMax] [$core yMin]] \
  east [list [$core yMax] [$core yMin]]]

# Track of a layer nearest to a coordinate, in database units
proc nearest_track { block layer coordinate } {
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] eq "VERTICAL" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step [expr { [lindex $tracks 1] - $origin }]
  set index [expr { round(double($coordinate - $origin) / $step) }]
  set index [expr { max(0, min($index, [llength $tracks] - 1)) }]
  return [lindex $tracks $index]
}

# Placement
dict for {edge pins} $pins_by_edge {
  set count [llength $pins]
  if { $count == 0 } {
    continue
  }
  lassign [dict get $spans $edge] span_start span_end
  set slot [expr { double($span_end - $span_start) / $count }]
  set layer_names [dict get $edge_layers $edge]
  set used_tracks [dict create]

  for { set index 0 } { $index < $count } { incr index } {
    set pin [lindex $pins $index]
    set layer_name [lindex $layer_names [expr { $index % [llength $layer_names] }]]
    set layer [$tech findLayer $layer_name]
    set width [expr { [$layer getWidth] / double($dbu) }]
    set along [expr { round($span_start + ($index + 0.5) * $slot) }]
    set track [nearest_track $block $layer $along]

    set key "$layer_name $track"
    if { [dict exists $used_tracks $key] } {
      utl::error FLW 905 "Pins [dict get $used_tracks $key] and $pin share a track on $layer_name"
    }
    dict set used_tracks $key $pin

    set track_um [expr { $track / double($dbu) }]
    switch $edge {
      north {
        set location [list $track_um [expr { [$die yMax] / double($dbu) }]]
        set size [list $width $pin_length]
      }
      south {
        set location [list $track_um [expr { [$die yMin] / double($dbu) }]]
        set size [list $width $pin_length]
      }
      west {
        set location [list [expr { [$die xMin] / double($dbu) }] $track_um]
        set size [list $pin_length $width]
      }
      east {
        set location [list [expr { [$die xMax] / double($dbu) }] $track_um]
        set size [list $pin_length $width]
      }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

# Spacing
# Neighbours on one layer must stand at least one pitch apart, centre to centre.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if { [[$box getTechLayer] getDirection] eq "VERTICAL" } {
        set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set side [expr { [$box yMin] + [$box yMax] > [$die yMin] + [$die yMax] ? "north" : "south" }]
      } else {
        set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
        set side [expr { [$box xMin] + [$box xMax] > [$die xMin] + [$die xMax] ? "east" : "west" }]
      }
      dict lappend pin_centres "$side $layer_name" $centre
    }
  }
}
dict for {key centres} $pin_centres {
  set pitch [[$tech findLayer [lindex $key 1]] getPitch]
  set centres [lsort -integer $centres]
  for { set index 1 } { $index < [llength $centres] } { incr index } {
    set distance [expr { [lindex $centres $index] - [lindex $centres [expr { $index - 1 }]] }]
    if { $distance < $pitch } {
      utl::error FLW 906 "Pins on $key stand [expr { $distance / double($dbu) }] um apart"
    }
  }
}
utl::info FLW 907 "Placed [dict size $listed] pins from $::env(OMOLON_PIN_ORDER)"
