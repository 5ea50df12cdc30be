# Clock tree completion: gated branches balanced, cfg_clk balanced to clk, the
# early macro branch, then timing repair with propagated clocks

source [file join [file dirname [file normalize [info script]]] clock_arrivals.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc new_clock_buffer { name master_name x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 942 "No master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Put a delay buffer ahead of an instance's clock input, at the same place.
proc delay_input { inst pin_name name } {
  set input [$inst findITerm $pin_name]
  set upstream [$input getNet]
  lassign [$input getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set delay [new_clock_buffer $name BUFx4_ASAP7_75t_L [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  set delay_net [new_clock_net ${name}_net]
  $input disconnect
  $input connect $delay_net
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $delay_net
}

# Move some clock sinks of a net behind a new buffer at their centroid.
proc delay_loads { pins name } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr { $sum_x + $x / double($dbu) }]
    set sum_y [expr { $sum_y + $y / double($dbu) }]
  }
  set count [llength $pins]
  set upstream [[lindex $pins 0] getNet]
  set delay [new_clock_buffer $name BUFx4_ASAP7_75t_L [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  set delay_net [new_clock_net ${name}_net]
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $delay_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $delay_net
  }
}

# Put a buffer between a port's net and everything that net drives.
proc buffer_port_net { port_name buffer_name master_name x y } {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set inst [new_clock_buffer $buffer_name $master_name $x $y]
  set out_net [new_clock_net ${buffer_name}_net]
  foreach pin [$port_net getITerms] {
    $pin disconnect
    $pin connect $out_net
  }
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $out_net
  return $inst
}

proc port_location { port_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$box xMin], [$core xMin]) / double($dbu) + 1.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  return [list $x $y]
}

proc register_mean { clock_name } {
  return [lindex [arrival_spread [register_clock_pins $clock_name]] 1]
}

# Propagated clocks
set ::clock_tree_built 1
source $::env(OMOLON_FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "Clock arrivals after the tree, macros off"
foreach clock_name {clk cfg_clk} {
  lassign [arrival_spread [register_clock_pins $clock_name]] low mean high count
  puts [format "%s registers %d: %.1f to %.1f ps, mean %.1f" $clock_name $count $low $high $mean]
}

# Leaf balance
# The tree builder balances its branches by their means, but the registers
# inside a branch still spread over 100 ps, because sink clusters at the die's
# edges hang on long wires. In rounds, the registers of each clock net that
# arrive early are moved behind a delay buffer of their own, until they reach
# the 98th percentile of all clk registers. Only register pins move, so the
# branches below a net are left as they are. With the 90th percentile, 60 ps
# of skew was left, and hold repair put 7,364 buffers on the scan paths.
proc leaf_target { } {
  set arrivals {}
  foreach pin [register_clock_pins clk] {
    lappend arrivals [pin_late_arrival $pin]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr { int(0.98 * [llength $arrivals]) }]]
}
set target [leaf_target]

set leaf_delays 0
for { set round 0 } { $round < 8 } { incr round } {
  set net_pins {}
  foreach pin [register_clock_pins clk] {
    dict lappend net_pins [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set added 0
  dict for {net pins} $net_pins {
    if { $target - [lindex [arrival_spread $pins] 1] > 12.0 } {
      delay_loads [lmap pin $pins { sta::sta_to_db_pin $pin }] clk_leaf_delay_${round}_$added
      incr added
    }
  }
  incr leaf_delays $added
  puts [format "leaf balance round %d: target %.1f ps, %d delay buffers" $round $target $added]
  if { $added == 0 } {
    break
  }
  estimate_parasitics -placement
}
lassign [arrival_spread [register_clock_pins clk]] low mean high count
puts [format "clk registers after leaf balance: %.1f to %.1f ps, mean %.1f, %d delay buffers" $low $high $mean $leaf_delays]

# cfg_clk balance
# cfg_clk feeds only the AXI slave, so its tree is shallow. Delay buffers at its
# port bring its register arrivals to those of clk, since crossings between the
# two are timed as ordinary synchronous paths.
lassign [port_location cfg_clk] cfg_x cfg_y
set cfg_delays 0
while { [register_mean clk] - [register_mean cfg_clk] > 8.0 && $cfg_delays < 24 } {
  buffer_port_net cfg_clk cfg_clk_delay_$cfg_delays BUFx4_ASAP7_75t_L $cfg_x $cfg_y
  incr cfg_delays
  estimate_parasitics -placement
}
puts [format "cfg_clk: %d delay buffers, registers %.1f ps behind clk" \
  $cfg_delays [expr { [register_mean cfg_clk] - [register_mean clk] }]]

# Macro branch
# One buffer per group of facing macros, at the centroid of their clock pins,
# and a root buffer beside the clk port. Groups near the root are delayed to
# the latest group, and delay buffers ahead of the root then bring the macros
# to 80 ps ahead of the registers: the early clock helps the F2 read path and
# the macros' 50 ps input hold.
set macro_groups {
  way0   {u_data_way0_*}
  way1   {u_data_way1_*}
  way2   {u_data_way2_*}
  way3   {u_data_way3_*}
  middle {u_tag_* u_predecode_*}
  mirror {u_mirror_*}
}
lassign [port_location clk] clk_x clk_y
set branch_root [new_clock_buffer clk_macro_root BUFx16f_ASAP7_75t_L $clk_x $clk_y]
set branch_net [new_clock_net clk_macro_root_net]
[$branch_root findITerm A] connect [[$block findBTerm clk] getNet]
[$branch_root findITerm Y] connect $branch_net

# Feeds from the root to the groups run up to 230 um. Left unbuffered, they
# read up to 100 ps slower with global-route parasitics than with the M5
# estimate that the group delays are tuned on, so each feed gets a repeater
# every 40 um on the line from the root, moved out of any macro it falls in.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] / double($dbu) - 3.0 }] \
      [expr { [$box yMin] / double($dbu) - 2.0 }] [expr { [$box xMax] / double($dbu) + 3.0 }] \
      [expr { [$box yMax] / double($dbu) + 2.0 }]]
  }
}

proc clear_of_macros { x y boxes } {
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set moved 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set exits [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
          [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
        lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
        set moved 1
      }
    }
    if { !$moved } {
      break
    }
  }
  return [list $x $y]
}

proc branch_feed { group from_x from_y to_x to_y source_net boxes } {
  set length [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
  set repeaters [expr { int(ceil($length / 40.0)) - 1 }]
  set net $source_net
  for { set index 1 } { $index <= $repeaters } { incr index } {
    set share [expr { double($index) / ($repeaters + 1) }]
    lassign [clear_of_macros [expr { $from_x + $share * ($to_x - $from_x) }] \
      [expr { $from_y + $share * ($to_y - $from_y) }] $boxes] x y
    set repeater [new_clock_buffer clk_macro_${group}_feed_$index BUFx8_ASAP7_75t_L $x $y]
    set next [new_clock_net clk_macro_${group}_feed_${index}_net]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    set net $next
  }
  return $net
}

set grouped 0
set group_buffers {}
dict for {group patterns} $macro_groups {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found x y
        set sum_x [expr { $sum_x + $x / double($dbu) }]
        set sum_y [expr { $sum_y + $y / double($dbu) }]
        lappend pins $pin
      }
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 943 "Macro group $group matches no macro"
  }
  set count [llength $pins]
  set group_x [expr { $sum_x / $count }]
  set group_y [expr { $sum_y / $count }]
  set buffer [new_clock_buffer clk_macro_$group BUFx8_ASAP7_75t_L $group_x $group_y]
  set net [new_clock_net clk_macro_${group}_net]
  [$buffer findITerm A] connect [branch_feed $group $clk_x $clk_y $group_x $group_y $branch_net $macro_boxes]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  dict set group_buffers $group $buffer
  incr grouped $count
}

set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    incr macro_count
  }
}
if { $grouped != $macro_count } {
  utl::error FLW 944 "Macro branch reaches $grouped of $macro_count macros"
}

proc group_mean { buffer } {
  set pins {}
  foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
    if { [[[$pin getInst] getMaster] getType] eq "BLOCK" } {
      lappend pins [get_pins [[$pin getInst] getName]/clk]
    }
  }
  return [lindex [arrival_spread $pins] 1]
}

estimate_parasitics -placement
set latest 0.0
dict for {group buffer} $group_buffers {
  set latest [expr { max($latest, [group_mean $buffer]) }]
}
dict for {group buffer} $group_buffers {
  set delays 0
  while { $latest - [group_mean $buffer] > 8.0 && $delays < 8 } {
    delay_input $buffer A clk_macro_${group}_delay_$delays
    incr delays
    estimate_parasitics -placement
  }
  puts [format "macro group %s: %d delay buffers, %.1f ps" $group $delays [group_mean $buffer]]
}

# Each delay buffer adds about 25 ps, so one is kept only where it brings the
# lead nearer to 80 ps.
set macro_lead 80.0
set macro_delays 0
set lead [expr { [register_mean clk] - [lindex [arrival_spread [macro_clock_pins]] 1] }]
while { $lead > $macro_lead && $macro_delays < 16 } {
  set root_input [$branch_root findITerm A]
  set upstream [$root_input getNet]
  delay_input $branch_root A clk_macro_delay_$macro_delays
  estimate_parasitics -placement
  set new_lead [expr { [register_mean clk] - [lindex [arrival_spread [macro_clock_pins]] 1] }]
  if { $macro_lead - $new_lead > $lead - $macro_lead } {
    set delay_net [$root_input getNet]
    set delay [$block findInst clk_macro_delay_$macro_delays]
    $root_input disconnect
    $root_input connect $upstream
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    estimate_parasitics -placement
    break
  }
  set lead $new_lead
  incr macro_delays
}
puts [format "macro branch: %d delay buffers, macros %.1f ps ahead of clk registers" \
  $macro_delays $lead]

global_connect
detailed_placement
estimate_parasitics -placement
report_clock_arrivals

# Scan order by clock tree
source [file join [file dirname [file normalize [info script]]] scan_reorder.tcl]

# Scan inputs
# The chains run straight from the scan_in ports, and hold repair leaves a
# port's own net alone, so each scan input gets a port buffer first.
foreach port [$block getBTerms] {
  if { ![string match {scan_in*} [$port getName]] || [$port getNet] eq "NULL" } {
    continue
  }
  set port_net [$port getNet]
  lassign [port_location [$port getName]] port_x port_y
  set buffer [new_clock_buffer [$port getName]_buffer BUFx2_ASAP7_75t_L $port_x $port_y]
  set buffered [odb::dbNet_create $block [$port getName]_buffered]
  foreach pin [$port_net getITerms] {
    $pin disconnect
    $pin connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
}
global_connect
detailed_placement

# Timing repair
# The SDC is read again now that the branches exist, so that port delays count
# from the final mean register arrival.
source $::env(OMOLON_FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# The kit's delay cells are offered to hold repair, which the platform's *xp*
# rule keeps out otherwise. Repair then uses one HB4xp67 where it needed about
# 1.7 BUFx2.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals
report_worst_slack -max
report_worst_slack -min
report_tns
