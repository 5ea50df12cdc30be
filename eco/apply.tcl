# Functional ECO of release 1.1 on release 1.0's final database
#
# The patch from eco/netlist_patch.py adds the parity error log's cells and
# rewires the read data and response registers of the configuration slave.
# Every start cell keeps its place. New cells go to free sites near their
# pins, new flops join the clock leaf and scan chain of their nearest
# ungated clk flop, and repair touches only new cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Extracted parasitics of the start database
# Extraction drops the router's patch shapes from the database (route-3), so
# it runs in a session of its own whose database is thrown away.
set spef $::env(RESULTS_DIR)/eco_start.spef
if { $::env(ECO_STEP) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
source $::env(ECO_PATCH_TCL)

set report_file $::env(REPORTS_DIR)/eco_apply.rpt
set report [open $report_file w]
proc note { text } {
  global report
  puts $text
  puts $report $text
  flush $report
}

# Start cells and their status
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
note "start cells: [dict size $start_status]"
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Nets of the start database
proc base_net { kind args } {
  global block
  if { $kind eq "pin" } {
    lassign $args inst_name pin_name
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      utl::error FLW 990 "ECO: start cell $inst_name is not in the database"
    }
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::error FLW 991 "ECO: $inst_name/$pin_name has no net"
    }
    return [$iterm getNet]
  }
  # An input port feeds its own buffer; new loads go behind it.
  set bterm [$block findBTerm [lindex $args 0]]
  if { $bterm eq "NULL" } {
    utl::error FLW 992 "ECO: port [lindex $args 0] is not in the database"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [is_buffer [$iterm getInst]] && [[$iterm getMTerm] getName] eq "A" } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  utl::error FLW 981 "ECO: port [lindex $args 0] has no input buffer"
}

# Buffers and delay cells pass their input unchanged.
proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc tie_net { value } {
  global block db tie_count
  incr tie_count
  set master [$db findMaster [expr { $value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]]
  set inst [odb::dbInst_create $block $master "eco_tie_$tie_count"]
  set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
  [$inst findITerm [expr { $value ? "H" : "L" }]] connect $net
  return $net
}
set tie_count 0

proc eco_net { name } {
  global block
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc endpoint_net { endpoint } {
  set kind [lindex $endpoint 0]
  switch -- $kind {
    new { return [eco_net [lindex $endpoint 1]] }
    constant { return [tie_net [lindex $endpoint 1]] }
    port { return [base_net port [lindex $endpoint 1]] }
    pin { return [base_net pin [lindex $endpoint 1] [lindex $endpoint 2]] }
  }
  utl::error FLW 993 "ECO: unknown endpoint $endpoint"
}

# New cells
# A new flop is created as the scan flop of its size and flavour. Its clock,
# scan input and scan enable are hooked up once it is placed.
set new_insts {}
set new_flops {}
foreach entry $eco_instances {
  lassign $entry name master_name register pins
  if { $register } {
    if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> size flavour] } {
      utl::error FLW 994 "ECO: new register $name is a $master_name"
    }
    set master_name SDFHx${size}_ASAP7_75t_$flavour
  }
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 995 "ECO: cell $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  if { $register } {
    lappend new_flops $inst
  }
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    set endpoint [lrange $pin 1 end]
    if { $register && $pin_name eq "CLK" } {
      continue
    }
    [$inst findITerm $pin_name] connect [endpoint_net $endpoint]
  }
}
note "new cells: [llength $new_insts], of which flops: [llength $new_flops], tie cells: $tie_count"

# Rewired register inputs
set touched_nets [dict create]
set old_nets {}
foreach entry $eco_rewired {
  lassign $entry inst_name pin_name endpoint
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 996 "ECO: register $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  lappend old_nets $old_net
  $iterm disconnect
  set net [endpoint_net $endpoint]
  $iterm connect $net
  dict set touched_nets [$net getName] 1
  note "rewired $inst_name/$pin_name from [$old_net getName] to [$net getName]"
}

# Dead cells
# A start cell whose outputs drive nothing now only fed an old cone.
proc is_logic { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" } {
    return 0
  }
  return [expr { ![regexp {^(SDF|DFF|ICG|TAP|TIE)} [$master getName]] }]
}
proc drives_nothing { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [$net getBTermCount] > 0 } {
      return 0
    }
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        return 0
      }
    }
  }
  return 1
}
set removed {}
set candidates $old_nets
while { [llength $candidates] > 0 } {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![is_logic $inst] || ![drives_nothing $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if { $input_net ne "NULL" && [$iterm isInputSignal] } {
      lappend candidates $input_net
      dict set touched_nets [$input_net getName] 1
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
    odb::dbNet_destroy $net
  }
}
note "dead cells removed: [llength $removed]"
foreach line $removed {
  note "  removed $line"
}

# Placement near the pins
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set core [$block getCoreArea]
set placed_new [dict create]
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } {
          continue
        }
        if { [dict exists $placed_new [$other_inst getName]] || [dict exists $start_status [$other_inst getName]] } {
          lassign [centre $other_inst] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        incr count
      }
    }
    if { $count > 0 } {
      set x [expr { max([$core xMin], min([$core xMax], $sum_x / $count)) }]
      set y [expr { max([$core yMin], min([$core yMax], $sum_y / $count)) }]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed_new [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if { ![dict exists $placed_new [$inst getName]] } {
    utl::error FLW 997 "ECO: [$inst getName] has no placed neighbour"
  }
}

proc legalize_new { } {
  global block start_status
  foreach inst [$block getInsts] {
    if { [dict exists $start_status [$inst getName]] && [$inst isPlaced] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_status $name] } {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}
legalize_new

# Isolation of start nets
# The new cones tap start nets, among them the outputs of the snoop's
# squash_line flops, whose compare paths are the block's critical ones. Each
# start net that gets new loads feeds them through one new buffer, taken from
# the buffered copy of that net whose driver lies nearest the new loads, so
# that a start path sees one buffer input more rather than a cone.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set tapped [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $start_nets [$net getName]] } {
      continue
    }
    dict lappend tapped [$net getName] $iterm
  }
}
set isolated 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {name loads} $tapped {
  set root [$block findNet $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set load_x [expr { $sum_x / [llength $loads] }]
  set load_y [expr { $sum_y / [llength $loads] }]

  # The root and its copies behind start buffers
  set candidates [list $root]
  for { set index 0 } { $index < [llength $candidates] } { incr index } {
    foreach iterm [[lindex $candidates $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_buffer $inst] && ![dict exists $new_names [$inst getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" && [lsearch -exact $candidates $output] < 0 } {
          lappend candidates $output
        }
      }
    }
  }
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    set driver [$candidate getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [centre [$driver getInst]] x y
    set distance [expr { abs($x - $load_x) + abs($y - $load_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
      set best_x $x
      set best_y $y
    }
  }
  if { $best eq "" } {
    utl::error FLW 980 "ECO: start net $name has no driver to tap"
  }

  incr isolated
  set buffer [odb::dbInst_create $block $buffer_master "eco_tap_$isolated"]
  set tap_net [odb::dbNet_create $block "eco_tap_net_$isolated"]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $tap_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $buffer setLocation $best_x $best_y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set touched_nets [$best getName] 1
  dict set touched_nets [$tap_net getName] 1
}
note "start nets tapped through a new buffer: $isolated"
legalize_new

# Clock leaf, scan enable and scan chain of each new flop
# The nearest start flop on clk with no clock gate on its path lends its
# leaf net and its scan enable net, and the new flop joins the chain right
# after it, so the chain stays in clock-tree order.
proc ungated_clk_flop { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" && [$net getBTermCount] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set driver_inst [$driver getInst]
    if { [string match ICG* [[$driver_inst getMaster] getName]] } {
      return 0
    }
    set input [$driver_inst findITerm A]
    if { $input eq "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return [expr { $net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "clk" }]
}
set siblings {}
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
       && [ungated_clk_flop $inst] } {
    lappend siblings $inst
  }
}
note "ungated clk flops that can lend a leaf: [llength $siblings]"

# The pin on a flop's QN net that leads on along the chain: an SI pin, the
# input of a buffer towards one, or the scan_out port
proc chain_link { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
      return [list pin $iterm]
    }
    if { [string match BUF* $master] || [string match HB* $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" && [chain_link $output] ne "" } {
        return [list pin $iterm]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out*} [$bterm getName]] } {
      return [list port $bterm]
    }
  }
  return ""
}

# A leaf takes at most two new flops: ten on one leaf raised its clock slew to
# 71 ps at TT, over the 60 ps limit (eco-log-1).
set leaf_load [dict create]
foreach flop $new_flops {
  lassign [centre $flop] x y
  set best ""
  set best_distance 0
  foreach sibling $siblings {
    set leaf [[[$sibling findITerm CLK] getNet] getName]
    if { [dict exists $leaf_load $leaf] && [dict get $leaf_load $leaf] >= 2 } {
      continue
    }
    lassign [centre $sibling] sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $sibling
      set best_distance $distance
    }
  }
  set clock_net [[$best findITerm CLK] getNet]
  dict incr leaf_load [$clock_net getName]
  [$flop findITerm CLK] connect $clock_net
  set enable_net [[$best findITerm SE] getNet]
  [$flop findITerm SE] connect $enable_net
  set sibling_output [[$best findITerm QN] getNet]
  set link [chain_link $sibling_output]
  if { $link eq "" } {
    utl::error FLW 998 "ECO: no scan link after [$best getName]"
  }
  # The next SI pin, through the buffers between: those may feed logic as
  # well, so the SI pin moves and the buffers stay where they are.
  lassign $link link_kind link
  while { $link_kind eq "pin" && [[$link getMTerm] getName] ne "SI" } {
    lassign [chain_link [[[$link getInst] findITerm Y] getNet]] link_kind link
  }
  if { $link_kind eq "port" } {
    utl::error FLW 999 "ECO: [$best getName] ends its chain; the new flop would be the last"
  }
  set output_net [[$flop findITerm QN] getNet]
  if { $output_net eq "NULL" } {
    set output_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    [$flop findITerm QN] connect $output_net
  }
  set link_net [$link getNet]
  $link disconnect
  $link connect $output_net
  [$flop findITerm SI] connect $sibling_output
  foreach net [list $clock_net $enable_net $sibling_output $output_net $link_net] {
    dict set touched_nets [$net getName] 1
  }

  # Delay cells that served only the old link now drive nothing.
  set net $link_net
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] || ![drives_nothing $inst] } {
      break
    }
    set net [[$inst findITerm A] getNet]
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    note "  removed [$inst getName] [[$inst getMaster] getName], left from the old scan link"
    odb::dbInst_destroy $inst
    dict set touched_nets [$net getName] 1
  }
  note [format "flop %s: clock %s, after %s in its chain, %.1f um away" [$flop getName] [$clock_net getName] \
    [$best getName] [expr { double($best_distance) / $dbu }]]
}

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
    odb::dbNet_destroy $net
  }
}
global_connect
global_route -end_incremental

# Parasitics
# Start nets keep their extracted parasitics, while new nets are estimated
# from placement; sign-off extracts the routed result.
proc annotate { } {
  global spef
  estimate_parasitics -placement
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}
annotate

set timing_file $::env(REPORTS_DIR)/eco_timing.rpt
file delete -force $timing_file
proc report_state { title } {
  global timing_file
  note [format "timing %s: setup %.1f ps, hold %.1f ps" $title [sta::worst_slack -max] [sta::worst_slack -min]]
  foreach command {
    {report_tns}
    {report_check_types -max_slew -max_capacitance -violators}
    {report_checks -path_delay max -group_path_count 3 -format end}
    {report_checks -path_delay min -group_path_count 3 -format end}
  } {
    tee -append -file $timing_file $command
  }
}
report_state "cells added, before repair"

# Repair on new cells and the nets they touch only
global_route -start_incremental
# The rewired registers stay open to the resizer, so that their new inputs
# get the hold buffers that their old cones had.
set rewired_names [dict create]
foreach entry $eco_rewired {
  dict set rewired_names [lindex $entry 0] 1
}
set start_masters [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] } {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    if { ![dict exists $rewired_names [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
}
# A net with a start cell among its loads is left alone too, since the
# resizer stops when it may not buffer in front of a load (RSZ-3006).
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set hold [expr { ![dict exists $touched_nets [$net getName]] }]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch] } {
      set hold 1
    }
  }
  if { $hold } {
    $net setDoNotTouch 1
  }
}
set before [llength [$block getInsts]]
# The resizer stops on a net whose other loads are start cells (RSZ-3006),
# since it may not buffer in front of them; what it could not mend shows in
# the timing below and in sign-off.
foreach command {
  {repair_design}
  {repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning}
  {repair_timing -hold -hold_margin 5 -allow_setup_violations}
} {
  if { [catch { {*}$command } message] } {
    note "$command stopped: $message"
  }
}
note "repair added [expr { [llength [$block getInsts]] - $before }] cells"
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] } {
    $inst setDoNotTouch 0
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched_nets [$net getName] 1
      }
    }
  }
}
legalize_new
global_route -end_incremental
annotate
report_state "after repair"

# Hold on new and rewired register inputs
# The resizer judges hold on its own placement estimates, while the report
# above reads the start database's extracted wires, and a few inputs of the
# rewired registers stay short. Each round puts one delay cell in front of
# every such input, or input on a touched net, that is still within the
# margin, until none is.
set hold_margin 10.0
set hold_buffers 0
for { set round 1 } { $round <= 6 } { incr round } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [$path pin]]
    if { $iterm eq "NULL" } {
      continue
    }
    set name [[$iterm getInst] getName]
    if { [dict exists $start_status $name] && ![dict exists $rewired_names $name]
         && ![dict exists $touched_nets [[$iterm getNet] getName]] } {
      continue
    }
    lappend pins [$path pin]
  }
  if { [llength $pins] == 0 } {
    break
  }
  global_route -start_incremental
  foreach pin $pins {
    incr hold_buffers
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    set load_net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$load_net getFirstOutput]
    if { $driver eq "NULL" || ![string match HB* [[[$driver getInst] getMaster] getName]] } {
      utl::error FLW 985 "ECO: no delay cell in front of [get_full_name $pin]"
    }
    set buffer [$driver getInst]
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched_nets [$net getName] 1
      }
    }
  }
  legalize_new
  global_route -end_incremental
  annotate
  note "hold round $round: [llength $pins] inputs within $hold_margin ps, one delay cell each"
}
report_state "after the hold rounds"

# Every start cell is where it was, as it was.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_status $name] && [$inst getPlacementStatus] ne [dict get $start_status $name] } {
    utl::error FLW 989 "ECO: start cell $name changed its placement status"
  }
  if { [dict exists $start_masters $name] && [[$inst getMaster] getName] ne [dict get $start_masters $name] } {
    utl::error FLW 986 "ECO: start cell $name changed from [dict get $start_masters $name] to [[$inst getMaster] getName]"
  }
}

# Wires of the touched nets are drawn again
set destroyed 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
note "touched nets: [dict size $touched_nets], wires taken out: $destroyed"

# Detailed route
# The clock root nets carry the tree builder's double-spacing rule, which
# their routed wires, read back, break at cell pins (eco-1). The rule is lifted
# while the router runs and set again after it. The router can stop on a pin
# far from the change with DRT-1231; that pin's net then loses its wire too
# and the router runs again, at most three times.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    lappend ruled_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
# A pass over the change takes about three minutes, against 30 to 45 for the
# whole block, so the router gets up to 20 passes here, where the route stage
# stops after 6. Six left 84 markers on the first ECO run, at 466, 139 and 84
# over the last three passes.
set route_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set routed 0
for { set attempt 1 } { $attempt <= 3 && !$routed } { incr attempt } {
  file delete -force $route_report
  if { ![catch { detailed_route -output_drc $route_report -droute_end_iter 20 -verbose 1 } message] } {
    set routed 1
    break
  }
  note "the router stopped: $message"
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
  if { [llength $pins] == 0 } {
    break
  }
  foreach {match pin_name} $pins {
    set pin_name [string map {\\ {}} $pin_name]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
    set net [[$inst findITerm [string range $pin_name [expr { $split + 1 }] end]] getNet]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    note "wire of [$net getName] taken out for $pin_name"
  }
}
foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}
if { !$routed } {
  utl::error FLW 988 "ECO: the detailed router did not finish"
}
set markers 0
set stream [open $route_report]
while { [gets $stream line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr markers
  }
}
close $stream
note "router markers after the ECO route: $markers"

set unwired 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    note "no wire: [$net getName]"
    incr unwired
  }
}
if { $unwired > 0 } {
  utl::error FLW 987 "ECO: $unwired nets have no wire"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close $report
