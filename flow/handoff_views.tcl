# Hand-off netlists, abstract and parasitics of the routed block

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set out $::env(HANDOFF_DIR)

# Logic netlist
# Fillers, decaps and taps carry no logic and have no Liberty cell, so they are
# left out; the GDS still holds them.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$design.v

# Physical netlist
# Every cell of the layout with its supply pins, for the parent's LVS.
write_verilog -include_pwr_gnd $out/$design.phys.v

# Abstract
# Written from the database, since write_abstract_lef obstructs the pins too
# and the parent could then not land its bumps on the supply straps.
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set obstruction_width [expr { max([$die dx], [$die dy]) }]
set top_signal_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

proc lef_rect { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set values {}
  foreach {value origin} [list [$box xMin] $::die_x0 [$box yMin] $::die_y0 [$box xMax] $::die_x0 [$box yMax] $::die_y0] {
    lappend values [format %.3f [expr { ($value - $origin) / double($dbu) }]]
  }
  return "RECT [join $values] ;"
}

# Keep-out around a pin shape
# The spacing that the obstruction, as wide metal, needs at a short parallel
# run, which is what a via or a wire end on the pin has. Between the straps
# the obstruction stays, and the parent's vias on them are still legal.
proc pin_clearance { layer box } {
  set spacing [$layer getSpacing $::obstruction_width 0]
  return [odb::newSetFromRect [expr { [$box xMin] - $spacing }] [expr { [$box yMin] - $spacing }] \
    [expr { [$box xMax] + $spacing }] [expr { [$box yMax] + $spacing }]]
}

# Signal pins
set lef {}
set keepouts [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set use [expr { [$bterm getSigType] in {CLOCK ANALOG} ? [$bterm getSigType] : "SIGNAL" }]
  lappend lef "  PIN [$bterm getName]" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;" "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend lef "      LAYER [$layer getName] ;" "        [lef_rect $box]"
      dict lappend keepouts [$layer getName] [pin_clearance $layer $box]
    }
  }
  lappend lef "    END" "  END [$bterm getName]"
}

# Supply pins
# Every strap of the supply nets on the layers above the signal routing, which
# are the power-only top of the grid that the package's bumps land on.
set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_nets [$net getName]
  }
}
set top_grid_level 0
foreach net_name [lsort $supply_nets] {
  set net [$block findNet $net_name]
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getRoutingLevel] <= $top_signal_level } {
        continue
      }
      set layer [$wire getTechLayer]
      set shape [odb::newSetFromRect [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if { [dict exists $straps [$layer getName]] } {
        set shape [odb::orSet [dict get $straps [$layer getName]] $shape]
      }
      dict set straps [$layer getName] $shape
      dict lappend keepouts [$layer getName] [pin_clearance $layer $wire]
      set top_grid_level [expr { max($top_grid_level, [$layer getRoutingLevel]) }]
    }
  }
  if { [dict size $straps] == 0 } {
    utl::error FLW 965 "[$net getName] has no straps above $::env(MAX_ROUTING_LAYER)"
  }
  if { [$block findBTerm [$net getName]] eq "NULL" } {
    utl::error FLW 966 "Supply net [$net getName] has no port of the same name"
  }
  set use [expr { [$net getSigType] eq "POWER" ? "POWER" : "GROUND" }]
  lappend lef "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  set counts {}
  foreach layer_name [lsort [dict keys $straps]] {
    set rectangles [odb::getRectangles [dict get $straps $layer_name]]
    lappend lef "      LAYER $layer_name ;"
    foreach rectangle $rectangles {
      lappend lef "        [lef_rect $rectangle]"
    }
    lappend counts "[llength $rectangles] on $layer_name"
  }
  lappend lef "    END" "  END [$net getName]"
  utl::info FLW 967 "[$net getName] pin: [join $counts {, }]"
}

# Obstructions
# Every routing layer up to the top of the grid, over the whole block but clear
# of each pin by its spacing, so that nothing of the parent routes over the
# block while it can still reach every pin.
lappend lef "  OBS"
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { [$layer getType] ne "ROUTING" || $level < 1 || $level > $top_grid_level } {
    continue
  }
  set blocked [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if { [dict exists $keepouts [$layer getName]] } {
    set clear [lindex [dict get $keepouts [$layer getName]] 0]
    foreach keepout [lrange [dict get $keepouts [$layer getName]] 1 end] {
      set clear [odb::orSet $clear $keepout]
    }
    set blocked [odb::subtractSet $blocked $clear]
  }
  lappend lef "    LAYER [$layer getName] ;"
  foreach rectangle [odb::getRectangles $blocked] {
    lappend lef "      [lef_rect $rectangle]"
  }
}
lappend lef "  END"

set size_x [format %.3f [expr { [$die dx] / double($dbu) }]]
set size_y [format %.3f [expr { [$die dy] / double($dbu) }]]
set header [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" \
  "UNITS" "  DATABASE MICRONS $dbu ;" "END UNITS" "" \
  "MACRO $design" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN $design 0 0 ;" "  SIZE $size_x BY $size_y ;"]
set lef_file [open $out/$design.lef w]
puts $lef_file [join [concat $header $lef [list "END $design" "" "END LIBRARY"]] "\n"]
close $lef_file

# Scan chains
# Traced from each scan_in through the SI pins, buffers included, to its
# scan_out, since an ECO adds flops to the chains. A chain file that the flow
# wrote for this database must list the same chains, and it is then handed off
# as it stands.
proc scan_stops { net } {
  set stops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] } {
      continue
    } elseif { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend stops [list flop $inst]
    } elseif { [string match BUF* $master] || [string match HB* $master] } {
      lappend stops {*}[scan_stops [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out*} [$bterm getName]] } {
      lappend stops [list port [$bterm getName]]
    }
  }
  return $stops
}

proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { [$net getBTermCount] == 0 } {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm CLK]
    if { $input eq "NULL" } {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set chain_lines {}
set instance_count [llength [$block getInsts]]
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while { [llength $flops] <= $instance_count } {
    set stops [scan_stops $net]
    if { [llength $stops] != 1 } {
      utl::error FLW 970 "Scan chain $chain has [llength $stops] stops after [llength $flops] flops"
    }
    lassign [lindex $stops 0] kind stop
    if { $kind eq "port" } {
      break
    }
    lappend flops $stop
    set net [[$stop findITerm QN] getNet]
  }
  if { $stop ne "scan_out\[$chain\]" || ![llength $flops] } {
    utl::error FLW 971 "Scan chain $chain ends at $stop after [llength $flops] flops"
  }
  lappend chain_lines "chain $chain [clock_port [lindex $flops 0]] [llength $flops]"
  foreach flop $flops {
    lappend chain_lines [$flop getName]
  }
}

set odb_name [string map [list $::env(HANDOFF_ROOT)/ ""] $::env(HANDOFF_ODB)]
if { $::env(HANDOFF_SCAN_CHAINS) ne "" } {
  set flow_file [open $::env(HANDOFF_SCAN_CHAINS)]
  set flow_lines [lsearch -all -inline -not [split [string trimright [read $flow_file] \n] \n] #*]
  close $flow_file
  if { $flow_lines ne $chain_lines } {
    utl::error FLW 972 "$::env(HANDOFF_SCAN_CHAINS) does not list the chains of $odb_name"
  }
  file copy -force $::env(HANDOFF_SCAN_CHAINS) $out/scan_chains.txt
} else {
  set chain_file [open $out/scan_chains.txt w]
  puts $chain_file "# Written by flow/handoff_views.tcl: $design scan chains of $odb_name, each from scan_in to scan_out"
  puts $chain_file [join $chain_lines \n]
  close $chain_file
}

# Parasitics
# The kit's extraction rules hold a single model (index 0), so there is one
# SPEF for every corner, as in sign-off. Its date line is fixed, so that the
# file changes only with the layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $out/$design.spef.dated
if { ![file exists $out/$design.spef.dated] || [file size $out/$design.spef.dated] == 0 } {
  utl::error FLW 964 "No parasitics were extracted from $::env(HANDOFF_ODB); is it routed?"
}
set dated [open $out/$design.spef.dated]
set spef [open $out/$design.spef w]
fconfigure $dated -translation binary
fconfigure $spef -translation binary
for { set count 0 } { $count < 20 && [gets $dated line] >= 0 } { incr count } {
  puts $spef [regsub {^\*DATE .*} $line {*DATE "0"}]
}
fcopy $dated $spef
close $dated
close $spef
file delete $out/$design.spef.dated

utl::info FLW 960 "Wrote $design.v, $design.phys.v, $design.lef, scan_chains.txt and $design.spef to $out"
