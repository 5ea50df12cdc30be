# Floorplan and scan targets on a placed database and the flow's settings
# (FLOW_ODB, FLOW_CONFIG, PIN_ORDER), one line a check

set failures 0

proc report_check { name passed detail } {
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

# Inputs
set missing {}
foreach variable {FLOW_ODB FLOW_CONFIG PIN_ORDER} {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    lappend missing $variable
  }
}
if { $missing ne "" } {
  foreach variable $missing {
    set value [expr { [info exists ::env($variable)] ? $::env($variable) : "unset" }]
    report_check inputs 0 "$variable ($value) cannot be read"
  }
  exit 1
}
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
report_check inputs 1 "$::env(FLOW_ODB), $::env(FLOW_CONFIG), $::env(PIN_ORDER)"

# Macros by the plan's instance names
set expected_macros {
  u_data_way0_lo fakeram_256x128 u_data_way0_hi fakeram_256x128
  u_data_way1_lo fakeram_256x128 u_data_way1_hi fakeram_256x128
  u_data_way2_lo fakeram_256x128 u_data_way2_hi fakeram_256x128
  u_data_way3_lo fakeram_256x128 u_data_way3_hi fakeram_256x128
  u_predecode_ways01 fakeram_256x64 u_predecode_ways23 fakeram_256x64
  u_tag_ways01 fakeram7_128x64 u_tag_ways23 fakeram7_128x64
  u_mirror_ways01 fakeram7_128x64 u_mirror_ways23 fakeram7_128x64
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
set problems {}
dict for {wrapper master} $expected_macros {
  set found 0
  foreach inst $macros {
    if { [string match "${wrapper}\[./\]*" [$inst getName]] && [[$inst getMaster] getName] eq $master } {
      incr found
    }
  }
  if { $found != 1 } {
    lappend problems "$wrapper ($master) found $found times"
  }
}
if { [llength $macros] != [dict size $expected_macros] } {
  lappend problems "[llength $macros] macros in all"
}
report_check macros [expr { $problems eq "" }] \
  [expr { $problems eq "" ? "[llength $macros] macros as planned" : [join $problems "; "] }]

# Utilization
# Standard cells, taps and macros over the core; fill is left out.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ne "CORE_SPACER" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set target 54.0
set tolerance 2.0
report_check utilization [expr { abs($utilization - $target) <= $tolerance }] [format \
  "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f%% +/- %.0f)" \
  $utilization [expr { $cell_area / $dbu / $dbu }] [expr { $macro_area / $dbu / $dbu }] \
  [expr { $core_area / $dbu / $dbu }] $target $tolerance]

# Macros inside the core and apart
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
    [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "[$inst getName] leaves the core"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report_check macro_placement [expr { $problems eq "" }] \
  [expr { $problems eq "" ? "every macro fixed, inside the core, none overlapping" : [join $problems "; "] }]

# Macros on grid
# Origins on the manufacturing grid, the site grid and the rows; every signal
# pin on an M4 track.
set grid [expr { round([$tech getManufacturingGrid]) }]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr { [lindex $m4_tracks 1] - $m4_origin }]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if { $x % $grid || $y % $grid || ($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $site_height } {
    lappend problems "[$inst getName] at ([um $x], [um $y])"
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    if { ($centre - $m4_origin) % $m4_pitch } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
  }
}
report_check macro_grid [expr { $problems eq "" }] \
  [expr { $problems eq "" ? "origins on the site, row and manufacturing grids, pins on M4 tracks" : [join $problems "; "] }]

# Orientation
set problems {}
foreach inst $macros {
  if { [$inst getOrient] ni {R0 MY} } {
    lappend problems "[$inst getName] is [$inst getOrient]"
  }
}
report_check macro_orientation [expr { $problems eq "" }] \
  [expr { $problems eq "" ? "all R0 or MY" : [join $problems "; "] }]

# Keep-outs
# A full placement blockage over at least 1 um beside the edge that holds the
# macro's pins, along the macro's whole height.
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    }
  }
  set pin_x [lsort -integer -unique $pin_x]
  set west [expr { abs([lindex $pin_x 0] - [$box xMin]) < abs([lindex $pin_x end] - [$box xMax]) }]
  if { $west } {
    set strip [list [expr { [$box xMin] - $dbu }] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [list [$box xMax] [$box yMin] [expr { [$box xMax] + $dbu }] [$box yMax]]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if { [$blockage getMaxDensity] == 0 && [$keepout xMin] <= [lindex $strip 0] &&
      [$keepout yMin] <= [lindex $strip 1] && [$keepout xMax] >= [lindex $strip 2] &&
      [$keepout yMax] >= [lindex $strip 3] } {
      set covered 1
    }
  }
  if { !$covered } {
    lappend problems "[$inst getName] has no keep-out on its [expr { $west ? "west" : "east" }] pin edge"
  }
}
report_check keepouts [expr { $problems eq "" }] \
  [expr { $problems eq "" ? "every macro's pin edge has a keep-out" : [join $problems "; "] }]

# Pin sides and order
set order_file [open $::env(PIN_ORDER)]
set listed {}
while { [gets $order_file line] >= 0 } {
  set line [string trim $line]
  if { $line ne "" && [string index $line 0] ne "#" } {
    lappend listed $line
  }
}
close $order_file
set problems {}
set misplaced {}
set last_position [dict create]
set out_of_order {}
foreach entry $listed {
  lassign $entry edge pin
  set bterm [$block findBTerm $pin]
  if { $bterm eq "NULL" } {
    lappend problems "$pin is not a port"
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED} } {
    lappend problems "$pin is not placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  if { [$box yMax] == [$die yMax] } {
    set side north
    set position [$box xMin]
  } elseif { [$box yMin] == [$die yMin] } {
    set side south
    set position [expr { -[$box xMin] }]
  } elseif { [$box xMin] == [$die xMin] } {
    set side west
    set position [expr { -[$box yMin] }]
  } elseif { [$box xMax] == [$die xMax] } {
    set side east
    set position [$box yMin]
  } else {
    set side inside
    set position 0
  }
  if { $side ne $edge } {
    lappend misplaced "$pin on $side, listed $edge"
    continue
  }

  # The pin order is also what places the pins, so the edge of each interface
  # is held to the floorplan's rule as well: fetch, miss, refill and snoop on
  # the north edge, control, clocks, reset, test and AXI4-Lite on the west.
  set required [expr { [regexp {^(fetch|miss|refill|snoop)_} $pin] ? "north" : "west" }]
  if { $side ne $required } {
    lappend misplaced "$pin on $side, the floorplan puts it $required"
    continue
  }
  if { [dict exists $last_position $edge] && $position <= [dict get $last_position $edge] } {
    lappend out_of_order $pin
  }
  dict set last_position $edge $position
}
set listed_pins {}
foreach entry $listed {
  lappend listed_pins [lindex $entry 1]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $listed_pins [$bterm getName]] < 0 } {
    lappend problems "[$bterm getName] is missing from the pin order"
  }
}
set problems [concat $problems $misplaced]
report_check pin_sides [expr { $problems eq "" }] [expr { $problems eq "" ?
  "[llength $listed] pins on the edges that the pin order gives" :
  "[llength $problems] problems: [join [lrange $problems 0 9] {; }]" }]
report_check pin_order [expr { $out_of_order eq "" }] [expr { $out_of_order eq "" ?
  "north west to east, west north to south, as listed" :
  "[llength $out_of_order] pins out of order, first [lindex $out_of_order 0]" }]

# Routing layers
# Signals stay on M1 to M7: the flow's top routing layer and every signal pin.
set config_file [open $::env(FLOW_CONFIG)]
set top_layer ""
while { [gets $config_file line] >= 0 } {
  regexp {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> top_layer
}
close $config_file

# A variant's settings file that includes the base one takes the value that
# the flow exports from both.
if { $top_layer eq "" && [info exists ::env(MAX_ROUTING_LAYER)] } {
  set top_layer $::env(MAX_ROUTING_LAYER)
}
set problems {}
if { $top_layer eq "" } {
  lappend problems "MAX_ROUTING_LAYER not set in $::env(FLOW_CONFIG)"
} elseif { [$tech findLayer $top_layer] eq "NULL" ||
  [[$tech findLayer $top_layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel] } {
  lappend problems "MAX_ROUTING_LAYER is $top_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel] &&
        [$bterm getSigType] ni {POWER GROUND} } {
        lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
report_check routing_layers [expr { $problems eq "" }] \
  [expr { $problems eq "" ? "MAX_ROUTING_LAYER $top_layer, signal pins on M7 or below" : [join $problems "; "] }]

# Scan chains
# From each scan_in[n] through SI and QN, across buffers and inverters, to a
# scan_out pin.
proc scan_loads { net } {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while { $nets ne "" } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chains {}
set problems {}
set longest [llength [$block getInsts]]
for { set index 0 } { $index < 8 } { incr index } {
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    lappend problems "scan_in\[$index\] missing"
    continue
  }
  set length 0
  set loads [scan_loads [$port getNet]]
  set ending ""
  while { $length <= $longest } {
    if { [llength $loads] == 0 } {
      set ending "reaches no scan flop or scan_out after $length flops"
      break
    }
    if { [llength $loads] > 1 } {
      set ending "branches to [llength $loads] scan inputs after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if { $kind eq "port" } {
      set ending $target
      break
    }
    incr length
    set output [$target findITerm QN]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      set ending "ends at [$target getName] without QN"
      break
    }
    set loads [scan_loads [$output getNet]]
  }
  if { $ending eq "scan_out\[$index\]" && $length > 0 } {
    lappend chains $length
  } else {
    lappend problems "scan_in\[$index\]: $ending"
  }
}
report_check scan_chains [expr { [llength $chains] == 8 }] [expr { $problems eq "" ?
  "8 chains of [join $chains {, }] flops" : "[llength $chains] of 8 chains; [join $problems {; }]" }]

if { $failures > 0 } {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
