# Abstract of omolon_l1i as the parent sees it (TECH_LEF, ABSTRACT_LEF,
# PIN_ORDER, POWER_TOML, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER), one line a check

set failures 0
set design omolon_l1i

proc report_check { name passed detail } {
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc give_up { name detail } {
  report_check $name 0 $detail
  puts "check_abstract: $::failures checks failed"
  exit 1
}

proc um { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]]
}

proc list_problems { problems } {
  set shown [join [lrange $problems 0 4] "; "]
  if { [llength $problems] > 5 } {
    append shown "; and [expr { [llength $problems] - 5 }] more"
  }
  return "[llength $problems] [expr { [llength $problems] == 1 ? "problem" : "problems" }]: $shown"
}

# Inputs
foreach variable {TECH_LEF ABSTRACT_LEF PIN_ORDER POWER_TOML} {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    set value [expr { [info exists ::env($variable)] ? $::env($variable) : "unset" }]
    give_up inputs "$variable ($value) cannot be read"
  }
}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![info exists ::env($variable)] } {
    give_up inputs "$variable is not set"
  }
}
foreach variable {TECH_LEF ABSTRACT_LEF} {
  if { [catch { read_lef $::env($variable) } message] } {
    give_up inputs "$::env($variable) cannot be read: $message"
  }
}
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  give_up inputs "$::env(ABSTRACT_LEF) holds no macro $design"
}
set signal_levels {}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer $::env($variable)]
  if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
    give_up inputs "$variable $::env($variable) is no routing layer of $::env(TECH_LEF)"
  }
  lappend signal_levels [$layer getRoutingLevel]
}

# Pin order
set listed {}
set order_file [open $::env(PIN_ORDER)]
while { [gets $order_file line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [llength $line] != 2 || [lindex $line 0] ni {north south east west} } {
    give_up inputs "pin order line not understood: $line"
  }
  lappend listed $line
}
close $order_file

# Feed points
# Lines of the form ["M9", x, y] under sources.NET, in um from the block's
# lower-left corner.
set feed_points [dict create]
set net_name ""
set toml_file [open $::env(POWER_TOML)]
while { [gets $toml_file line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" || $line eq "\[power\]" } {
    continue
  }
  if { [regexp {^sources\.(\w+)\s*=\s*\[$} $line -> net_name] } {
    dict set feed_points $net_name {}
  } elseif { $line eq "\]" } {
    set net_name ""
  } elseif { $net_name ne "" &&
    [regexp {^\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\],?$} $line -> layer_name x y] } {
    dict lappend feed_points $net_name [list $layer_name $x $y]
  } else {
    give_up inputs "line of $::env(POWER_TOML) not understood: $line"
  }
}
close $toml_file
if { [dict size $feed_points] == 0 } {
  give_up inputs "$::env(POWER_TOML) lists no feed points"
}
report_check inputs 1 "$::env(ABSTRACT_LEF), [llength $listed] pins in $::env(PIN_ORDER),\
  [join [lmap {net points} $feed_points { string cat "[llength $points] $net" }] { and }] feed points"

# Parent with one placed instance
set dbu [$tech getDbUnitsPerMicron]
set margin [expr { 50 * $dbu }]
set chip [odb::dbChip_create [ord::get_db] $tech]
set parent [odb::dbBlock_create $chip parent]
set parent_die [odb::Rect]
$parent_die init 0 0 [expr { [$master getWidth] + 2 * $margin }] [expr { [$master getHeight] + 2 * $margin }]
$parent setDieArea $parent_die
set inst [odb::dbInst_create $parent $master u_$design]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM
set outline [$inst getBBox]
set x0 [$outline xMin]
set y0 [$outline yMin]
set x1 [$outline xMax]
set y1 [$outline yMax]

# Pin shapes in the parent, by pin: layer and rectangle
set shapes [dict create]
set sig_types [dict create]
foreach mterm [$master getMTerms] {
  dict set sig_types [$mterm getName] [$mterm getSigType]
  dict set shapes [$mterm getName] {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] eq "NULL" } {
        continue
      }
      dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
        [expr { [$box xMin] + $x0 }] [expr { [$box yMin] + $y0 }] \
        [expr { [$box xMax] + $x0 }] [expr { [$box yMax] + $y0 }]]
    }
  }
}

# Signal pins present
set problems {}
set listed_pins {}
foreach entry $listed {
  set pin [lindex $entry 1]
  lappend listed_pins $pin
  if { ![dict exists $shapes $pin] } {
    lappend problems "$pin is missing"
  } elseif { [dict get $shapes $pin] eq "" } {
    lappend problems "$pin has no shape"
  }
}
dict for {pin type} $sig_types {
  if { $type ni {POWER GROUND} && [lsearch -exact $listed_pins $pin] < 0 } {
    lappend problems "$pin is not in the pin order"
  }
}
report_check signal_pins [expr { $problems eq "" }] [expr { $problems eq "" ?
  "[llength $listed] pins of the pin order, no other signal pin" : [list_problems $problems] }]

# Signal pin edges, layers and order
# North and south pins stand on vertical layers, east and west pins on
# horizontal ones, within the signal routing layers.
set misplaced {}
set wrong_layer {}
set out_of_order {}
set last_position [dict create]
foreach entry $listed {
  lassign $entry edge pin
  if { ![dict exists $shapes $pin] || [dict get $shapes $pin] eq "" } {
    continue
  }
  set positions {}
  foreach shape [dict get $shapes $pin] {
    lassign $shape layer_name xl yl xh yh
    if { $xl < $x0 || $yl < $y0 || $xh > $x1 || $yh > $y1 } {
      set side outside
    } elseif { $yh == $y1 } {
      set side north
      lappend positions [expr { $xl + $xh }]
    } elseif { $yl == $y0 } {
      set side south
      lappend positions [expr { -($xl + $xh) }]
    } elseif { $xl == $x0 } {
      set side west
      lappend positions [expr { -($yl + $yh) }]
    } elseif { $xh == $x1 } {
      set side east
      lappend positions [expr { $yl + $yh }]
    } else {
      set side inside
    }
    if { $side ne $edge } {
      lappend misplaced "$pin on $side ($layer_name at [um [expr { $xl - $x0 }]] [um [expr { $yl - $y0 }]]), listed $edge"
      continue
    }
    set layer [$tech findLayer $layer_name]
    set direction [expr { $edge in {north south} ? "VERTICAL" : "HORIZONTAL" }]
    set level [$layer getRoutingLevel]
    if { $level < [lindex $signal_levels 0] || $level > [lindex $signal_levels 1] ||
      [$layer getDirection] ne $direction } {
      lappend wrong_layer "$pin on $layer_name ([$layer getDirection]) at the $edge edge"
    }
  }
  if { [llength $positions] != [llength [dict get $shapes $pin]] } {
    continue
  }
  set position [lindex [lsort -integer $positions] 0]
  if { [dict exists $last_position $edge] && $position <= [dict get $last_position $edge] } {
    lappend out_of_order $pin
  }
  dict set last_position $edge $position
}
report_check pin_edges [expr { $misplaced eq "" }] [expr { $misplaced eq "" ?
  "every signal pin on the edge that the pin order gives" : [list_problems $misplaced] }]
report_check pin_layers [expr { $wrong_layer eq "" }] [expr { $wrong_layer eq "" ?
  "signal pins on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), across their edge" :
  [list_problems $wrong_layer] }]
report_check pin_order [expr { $out_of_order eq "" }] [expr { $out_of_order eq "" ?
  "north west to east, west north to south, as listed" :
  "[llength $out_of_order] out of order, first [lindex $out_of_order 0]" }]

# Supply pins
set supply_use {VDD POWER VSS GROUND}
set problems {}
set counts {}
dict for {net use} $supply_use {
  if { ![dict exists $sig_types $net] } {
    lappend problems "no pin $net"
    continue
  }
  if { [dict get $sig_types $net] ne $use } {
    lappend problems "$net is USE [dict get $sig_types $net], not $use"
  }
  set per_layer [dict create]
  foreach shape [dict get $shapes $net] {
    dict incr per_layer [lindex $shape 0]
  }
  if { [dict size $per_layer] == 0 } {
    lappend problems "$net has no shape"
  }
  lappend counts "$net [join [lmap {layer count} $per_layer { string cat "$count on $layer" }] {, }]"
}
report_check supply_pins [expr { $problems eq "" }] \
  [expr { $problems eq "" ? [join $counts "; "] : [list_problems $problems] }]

# Obstructions by layer, in the parent
set obstructions [dict create]
foreach box [$master getObstructions] {
  if { [$box getTechLayer] eq "NULL" } {
    continue
  }
  set shape [odb::newSetFromRect [expr { [$box xMin] + $x0 }] [expr { [$box yMin] + $y0 }] \
    [expr { [$box xMax] + $x0 }] [expr { [$box yMax] + $y0 }]]
  set layer_name [[$box getTechLayer] getName]
  if { [dict exists $obstructions $layer_name] } {
    set shape [odb::orSet [dict get $obstructions $layer_name] $shape]
  }
  dict set obstructions $layer_name $shape
}

proc inside { x y shape } {
  lassign $shape layer_name xl yl xh yh
  return [expr { $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh }]
}

# Feed points on their own supply
# Each point must lie on a shape of its own net on its layer, and on no
# obstruction, so that the bump above it connects.
set obstruction_rectangles [dict create]
dict for {layer_name shape} $obstructions {
  dict set obstruction_rectangles $layer_name [odb::getRectangles $shape]
}
set problems {}
set top_level 0
dict for {net points} $feed_points {
  foreach point $points {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if { $layer eq "NULL" } {
      lappend problems "$net point on unknown layer $layer_name"
      continue
    }
    set top_level [expr { max($top_level, [$layer getRoutingLevel]) }]
    set px [expr { round($x * $dbu) + $x0 }]
    set py [expr { round($y * $dbu) + $y0 }]
    set found ""
    dict for {pin pin_shapes} $shapes {
      foreach shape $pin_shapes {
        if { [lindex $shape 0] eq $layer_name && [inside $px $py $shape] } {
          lappend found $pin
          break
        }
      }
    }
    set covered 0
    if { [dict exists $obstruction_rectangles $layer_name] } {
      foreach rectangle [dict get $obstruction_rectangles $layer_name] {
        if { $px > [$rectangle xMin] && $px < [$rectangle xMax] && $py > [$rectangle yMin] && $py < [$rectangle yMax] } {
          set covered 1
          break
        }
      }
    }
    if { [lsearch -exact $found $net] < 0 } {
      lappend problems "$net point ($x, $y) on $layer_name [expr { $found eq "" ? "on no pin" : "on [join $found {, }]" }]"
    } elseif { [llength $found] > 1 } {
      lappend problems "$net point ($x, $y) on $layer_name also on [join $found {, }]"
    } elseif { $covered } {
      lappend problems "$net point ($x, $y) on $layer_name under an obstruction"
    }
  }
}
report_check feed_points [expr { $problems eq "" }] [expr { $problems eq "" ?
  "[join [lmap {net points} $feed_points { string cat "[llength $points] $net" }] { and }] points on their own pin, clear of obstructions" :
  [list_problems $problems] }]

# Obstructions
# Every routing layer up to that of the feed points is obstructed over the
# block, except within one spacing of a pin. The spacing is that of wide metal
# at no parallel run, which a via or wire end of the parent on the pin needs
# from the obstruction.
set problems {}
set huge_width [expr { max($x1 - $x0, $y1 - $y0) }]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { [$layer getType] ne "ROUTING" || $level < 1 || $level > $top_level } {
    continue
  }
  set layer_name [$layer getName]
  set spacing [$layer getSpacing $huge_width 0]
  set clearance ""
  dict for {pin pin_shapes} $shapes {
    foreach shape $pin_shapes {
      lassign $shape shape_layer xl yl xh yh
      if { $shape_layer ne $layer_name } {
        continue
      }
      set keepout [odb::newSetFromRect [expr { $xl - $spacing }] [expr { $yl - $spacing }] \
        [expr { $xh + $spacing }] [expr { $yh + $spacing }]]
      set clearance [expr { $clearance eq "" ? $keepout : [odb::orSet $clearance $keepout] }]
    }
  }
  set open_area [odb::newSetFromRect $x0 $y0 $x1 $y1]
  if { [dict exists $obstructions $layer_name] } {
    set open_area [odb::subtractSet $open_area [dict get $obstructions $layer_name]]
  }
  if { $clearance ne "" } {
    set open_area [odb::subtractSet $open_area $clearance]
  }
  set open_rectangles [odb::getRectangles $open_area]
  if { [llength $open_rectangles] > 0 } {
    set first [lindex $open_rectangles 0]
    lappend problems "$layer_name open to the parent in [llength $open_rectangles] places, first\
      ([um [expr { [$first xMin] - $x0 }]], [um [expr { [$first yMin] - $y0 }]])\
      to ([um [expr { [$first xMax] - $x0 }]], [um [expr { [$first yMax] - $y0 }]])"
  }
  if { $clearance ne "" && [dict exists $obstructions $layer_name] } {
    set intrusions [odb::getRectangles [odb::andSet [dict get $obstructions $layer_name] $clearance]]
    if { [llength $intrusions] > 0 } {
      set first [lindex $intrusions 0]
      lappend problems "$layer_name obstructed within [um $spacing] um of a pin in [llength $intrusions] places,\
        first ([um [expr { [$first xMin] - $x0 }]], [um [expr { [$first yMin] - $y0 }]])\
        to ([um [expr { [$first xMax] - $x0 }]], [um [expr { [$first yMax] - $y0 }]])"
    }
  }
}
report_check obstructions [expr { $problems eq "" && $top_level > 0 }] [expr { $problems eq "" ?
  "routing layers up to level $top_level obstructed over the block, clear of every pin by one spacing" :
  [list_problems $problems] }]

if { $failures > 0 } {
  puts "check_abstract: $failures checks failed"
  exit 1
}
puts "check_abstract: all checks passed"
