# Scan chains by placement, run after global placement
set db [ord::get_db]
set block [ord::get_db_block]

# Clock root of every scan flop
# Clock gates pass their CLK pin, buffers and inverters their only input.
set roots {}
set flops_by_clock [dict create clk {} cfg_clk {}]
foreach flop [$block getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  if {![$flop isPlaced]} {
    error "scan_stitch: [$flop getName] is not placed yet"
  }

  set net [[$flop findITerm CLK] getNet]
  set first [$net getName]
  while {![dict exists $roots [$net getName]]} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      dict set roots [$net getName] $port
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] of [$flop getName] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    set inputs {}
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* $driver_master]} {
      set next [$driver_inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set next [lindex $inputs 0]
    } else {
      error "scan_stitch: the clock of [$flop getName] passes through [$driver_inst getName] ($driver_master)"
    }
    set net [$next getNet]
  }
  set clock [dict get $roots [$net getName]]
  dict set roots $first $clock
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: [$flop getName] is clocked from port $clock"
  }

  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops_by_clock $clock [list [$flop getName] $x $y]
}

# Chain groups
# The cfg_clk flops form chain 7, so that no chain crosses a clock domain. The
# clk flops are cut by height into seven bands of equal length, chain 0 the
# southmost.
set clock_chains 7
set clk_flops [lsort -integer -index 2 [lsort -integer -index 1 [dict get $flops_by_clock clk]]]
set clk_count [llength $clk_flops]
if {$clk_count < $clock_chains || [llength [dict get $flops_by_clock cfg_clk]] == 0} {
  error "scan_stitch: $clk_count clk flops and [llength [dict get $flops_by_clock cfg_clk]] cfg_clk flops cannot fill eight chains"
}
set groups {}
set start 0
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set end [expr {($chain + 1) * $clk_count / $clock_chains}]
  lappend groups [list $chain clk [lrange $clk_flops $start [expr {$end - 1}]]]
  set start $end
}
lappend groups [list 7 cfg_clk [dict get $flops_by_clock cfg_clk]]

# Stitching
# Each group runs as a serpentine over an even number of stripes, each about
# three flop spacings tall, so that it starts and ends on the side of its scan
# pins (west unless they are placed east).
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set chain_lines {}
foreach group $groups {
  lassign $group chain clock members
  set count [llength $members]

  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set spacing [expr {sqrt(double($width) * $height / $count)}]
  set stripes [expr {max(2, 2 * round($height / (6.0 * $spacing)))}]
  set stripes [expr {min($stripes, 2 * (($count + 1) / 2))}]

  set eastward 1
  set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in_port eq "NULL" || $scan_out_port eq "NULL"} {
    error "scan_stitch: port scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  lassign [$scan_in_port getFirstPinLocation] placed pin_x pin_y
  if {$placed && $pin_x > $die_center} {
    set eastward 0
  }

  set by_height [lsort -integer -index 2 $members]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set row [lsort -integer -index 1 [lrange $by_height $first $last]]
    if {($stripe % 2 == 0) != $eastward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap member $row {lindex $member 0}]
  }

  set previous [$scan_in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in_port connect $previous
  }
  foreach name $order {
    set flop [$block findInst $name]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # scan_out
  # The RTL ties scan_out low. The tie cell goes, and a buffer from the last
  # flop drives the port, so that the functional QN net keeps only its own
  # loads. A port buffer that the flow has already put in is fed instead.
  set last [$block findInst [lindex $order end]]
  set out_net [$scan_out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out_port connect $out_net
  }
  set driver [$out_net getFirstOutput]
  set port_buffer "NULL"
  set tie "NULL"
  if {$driver ne "NULL"} {
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[string match BUFx* $driver_master]} {
      set port_buffer [$driver getInst]
      set tie [[[$port_buffer findITerm A] getNet] getFirstOutput]
      [$port_buffer findITerm A] disconnect
      [$port_buffer findITerm A] connect $previous
    } elseif {[string match TIELO* $driver_master]} {
      set tie $driver
      if {[$out_net getITermCount] + [$out_net getBTermCount] > 2} {
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        $scan_out_port connect $out_net
      } else {
        $tie disconnect
      }
    } else {
      error "scan_stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName] ($driver_master), not by a tie cell or a port buffer"
    }
  }
  if {$tie ne "NULL" && [string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    set tie_net [$tie getNet]
    if {$tie_net eq "NULL" || [$tie_net getITermCount] + [$tie_net getBTermCount] == 1} {
      odb::dbInst_destroy [$tie getInst]
      if {$tie_net ne "NULL"} {
        odb::dbNet_destroy $tie_net
      }
    }
  }
  if {$port_buffer eq "NULL"} {
    set flavour [lindex [split [[$last getMaster] getName] _] end]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$flavour] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
  lappend chain_lines [list $chain $clock $order]
}

# Chain file for the shift simulation
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_path $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_path [file join $::env(RESULTS_DIR) scan_chains.txt]
} else {
  error "scan_stitch: set SCAN_CHAIN_FILE or RESULTS_DIR for the chain file"
}
file mkdir [file dirname $chain_path]
set chain_file [open $chain_path w]
puts $chain_file "# Written by flow/scan_stitch.tcl: [$block getName] scan chains, each from scan_in to scan_out"
set lengths {}
foreach line $chain_lines {
  lassign $line chain clock order
  puts $chain_file "chain $chain $clock [llength $order]"
  foreach name $order {
    puts $chain_file $name
  }
  lappend lengths [llength $order]
}
close $chain_file
puts "scan_stitch: [llength $chain_lines] chains of [join $lengths {, }] flops, written to $chain_path"
