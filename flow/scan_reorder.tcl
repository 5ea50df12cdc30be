# Scan chain order by clock tree, after the tree is built
#
# The chains were stitched by placement before the tree existed, so most links
# joined flops of different clock gates or leaf buffers. With the derates on
# the clock paths past their common point, hold repair then put 5,660 delay
# cells on scan inputs. Each chain keeps its flops and its ends, and is
# restitched as a depth-first walk of the clock tree over its flops, so that
# consecutive flops share as much of their clock path as they can. At each
# tree node the walk goes on to the branch whose flops lie nearest.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Next scan stop from a net: the SI pin of a scan flop, or the scan_out port,
# through buffers. Returns {flop SI-pin} or {port pin-on-this-net port-name}.
proc scan_next { net } {
  set stops {}
  foreach pin [$net getITerms] {
    if { ![$pin isInputSignal] } {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI" } {
      lappend stops [list flop $pin]
    } elseif { [string match BUF* $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        foreach stop [scan_next $output] {
          if { [lindex $stop 0] eq "port" } {
            set stop [list port $pin [lindex $stop 2]]
          }
          lappend stops $stop
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out*} [$bterm getName]] } {
      lappend stops [list port $bterm [$bterm getName]]
    }
  }
  return $stops
}

# Chains as stitched, walked from the scan_in ports
set chains {}
set total [llength [$block getInsts]]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    utl::error FLW 951 "scan_reorder: scan_in\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set flops {}
  set chain_input ""
  set chain_output ""
  while { [llength $flops] <= $total } {
    set stops [scan_next $net]
    if { [llength $stops] != 1 } {
      utl::error FLW 952 "scan_reorder: chain $chain has [llength $stops] scan stops after [llength $flops] flops"
    }
    lassign [lindex $stops 0] kind pin port_name
    if { $kind eq "port" } {
      if { $port_name ne "scan_out\[$chain\]" } {
        utl::error FLW 953 "scan_reorder: chain $chain ends at $port_name"
      }
      set chain_output $pin
      break
    }
    if { $chain_input eq "" } {
      set chain_input [$pin getNet]
    }
    set inst [$pin getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if { $chain_output eq "" || [llength $flops] == 0 } {
    utl::error FLW 954 "scan_reorder: chain $chain does not reach scan_out\[$chain\]"
  }
  dict set chains $chain [list $flops $chain_input $chain_output]
}

proc flop_position { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Clock path of a flop: the drivers from the clock port down to its clock
# pin, clock gates passing their CLK input
proc clock_path { inst } {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while { [$net getBTermCount] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      utl::error FLW 956 "scan_reorder: clock net [$net getName] has no driver"
    }
    set driver_inst [$driver getInst]
    set path [linsert $path 0 [$driver_inst getName]]
    set next [$driver_inst findITerm CLK]
    if { $next eq "NULL" } {
      set next [$driver_inst findITerm A]
    }
    if { $next eq "NULL" } {
      utl::error FLW 957 "scan_reorder: clock driver [$driver_inst getName] has no CLK or A input"
    }
    set net [$next getNet]
  }
  return [linsert $path 0 [[lindex [$net getBTerms] 0] getName]]
}

# Depth-first walk of a tree {node -> children}, each time to the child whose
# members lie nearest, as {name x y} records
proc tree_walk { node children centroids x y } {
  upvar 1 $children tree
  upvar 1 $centroids centre
  if { ![dict exists $tree $node] } {
    return [list [list $node {*}[dict get $centre $node]]]
  }
  set order {}
  set pending [dict get $tree $node]
  while { [llength $pending] > 0 } {
    set best 0
    set best_distance 1e18
    set index 0
    foreach child $pending {
      lassign [dict get $centre $child] child_x child_y
      set distance [expr { abs($child_x - $x) + abs($child_y - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set child [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    set walk [tree_walk $child tree centre $x $y]
    lappend order {*}$walk
    lassign [lrange [lindex $walk end] 1 2] x y
  }
  return $order
}

set before_length 0.0
set after_length 0.0
set new_chains {}
set members {}
dict for {chain record} $chains {
  lassign $record flops chain_input chain_output
  set count [llength $flops]
  set clock [lindex [clock_path [lindex $flops 0]] 0]

  # Clock tree of the chain's flops
  set tree {}
  set centre {}
  set previous_position {}
  foreach inst $flops {
    lassign [flop_position $inst] x y
    if { $previous_position ne "" } {
      set before_length [expr { $before_length + abs($x - [lindex $previous_position 0]) \
        + abs($y - [lindex $previous_position 1]) }]
    }
    set previous_position [list $x $y]
    set parent root
    foreach node [concat [clock_path $inst] [list [$inst getName]]] {
      if { ![dict exists $tree $parent] || [lsearch -exact [dict get $tree $parent] $node] < 0 } {
        dict lappend tree $parent $node
      }
      dict lappend members $node [list $x $y]
      set parent $node
    }
  }
  dict for {node points} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr { $sum_x + [lindex $point 0] }]
      set sum_y [expr { $sum_y + [lindex $point 1] }]
    }
    dict set centre $node [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
  }
  set members {}

  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] placed pin_x pin_y
  if { !$placed } {
    lassign [flop_position [lindex $flops 0]] pin_x pin_y
  }
  set order {}
  set x $pin_x
  set y $pin_y
  foreach record [tree_walk root tree centre $pin_x $pin_y] {
    lassign $record name flop_x flop_y
    if { [llength $order] > 0 } {
      set after_length [expr { $after_length + abs($flop_x - $x) + abs($flop_y - $y) }]
    }
    lappend order $name
    set x $flop_x
    set y $flop_y
  }
  if { [llength $order] != $count } {
    utl::error FLW 955 "scan_reorder: chain $chain reordered to [llength $order] of $count flops"
  }

  # Restitch
  # Old SI nets that fed only this input lose their buffer as well.
  set stale {}
  set previous $chain_input
  foreach name $order {
    set scan_input [[$block findInst $name] findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    if { $old_net ne $previous } {
      lappend stale $old_net
    }
    set previous [[[$block findInst $name] findITerm QN] getNet]
  }
  $chain_output disconnect
  $chain_output connect $previous
  foreach net [lsort -unique $stale] {
    set driver [$net getFirstOutput]
    if { [$net getITermCount] == 1 && $driver ne "NULL" \
        && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set buffer [$driver getInst]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  dict set new_chains $chain [list $clock $order]
}

# Chain file for the shift simulation
if { [info exists ::env(SCAN_CHAIN_FILE)] } {
  set chain_path $::env(SCAN_CHAIN_FILE)
} else {
  set chain_path [file join $::env(RESULTS_DIR) scan_chains.txt]
}
set chain_file [open $chain_path w]
puts $chain_file "# Written by flow/scan_reorder.tcl: [$block getName] scan chains after the clock tree, each from scan_in to scan_out"
set lengths {}
dict for {chain record} $new_chains {
  lassign $record clock order
  puts $chain_file "chain $chain $clock [llength $order]"
  foreach name $order {
    puts $chain_file $name
  }
  lappend lengths [llength $order]
}
close $chain_file
puts [format "scan_reorder: chains of %s flops by clock tree, link length %.0f um before, %.0f um after" \
  [join $lengths {, }] [expr { $before_length / $dbu }] [expr { $after_length / $dbu }]]
