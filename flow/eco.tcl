# ECO on the routed database, before fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Names with an index inside
# The clock-tree hook named the scan-input port buffers after their ports
# (scan_in[5]_buffer, on net scan_in[5]_buffered). Sign-off cannot match such
# names between the netlist and the SPEF, so they take underscores instead.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if { [regexp {^[A-Za-z_]+\[[0-9]+\]_[A-Za-z_]+$} $name] } {
    set new_name [regsub -all {\[([0-9]+)\]} $name {_\1}]
    puts "renaming $name to $new_name"
    $object rename $new_name
    incr renamed
  }
}
puts "renamed $renamed instances and nets"

# Via resistance
# The kit's technology LEF gives the cut layers no resistance, so extraction
# would count every via as a short. These are the platform's via values (its
# setRC), written into the database so that this stage and the final SPEF
# count vias as sign-off does.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extracted parasitics
# extract_parasitics drops the router's patch shapes from the database (route-3
# lost them and failed routing and DRC by thousands of markers), so it runs in
# a session of its own, whose database is thrown away.
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
if { $::env(ECO_STEP) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# Nets without a wire
proc nets_without_wire { block } {
  set count 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" } {
      incr count
    }
  }
  return $count
}
set unwired_before [nets_without_wire $block]

# Parasitics
# Every net keeps its extracted parasitics, since the ECO changes no wire.
# The global router is started because swapping a cell's master calls it
# back, and it crashes when it holds no routes.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
estimate_parasitics -global_routing
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}

# Before
set report $::env(REPORTS_DIR)/5_4_eco.rpt
proc report_eco_state { title } {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}
tee -file $report { report_eco_state "routed, extracted" }

# Threshold-voltage swaps
# Only flavours of one cell are swapped, so no wire changes and the
# routed database needs no new routing. An ECO that inserted buffers would
# need the detailed router again, which broke down on this database after an
# incremental global route and the extraction (route-3). repair_timing is not
# used for the swaps, because it drops the wires of the nets around every cell
# that it touches.
proc faster_flavour { master } {
  if { [regexp {^(.*)_R$} $master match base] } {
    return ${base}_L
  }
  if { [regexp {^(.*)_L$} $master match base] } {
    return ${base}_SL
  }
  return ""
}
proc slower_flavour { master } {
  if { [regexp {^(.*)_SL$} $master match base] } {
    return ${base}_L
  }
  if { [regexp {^(.*)_L$} $master match base] } {
    return ${base}_R
  }
  return ""
}

# Cells that drive the data path into an endpoint, from the endpoint back to
# the launching register, which is the last candidate. A slower launching flop
# also delays every other path it starts, so its swap passes the same test.
proc path_drivers { end_name delay } {
  set path [[find_timing_paths -path_delay $delay -to [get_pins $end_name] -group_path_count 1] path]
  set pins [$path pins]
  if { [get_full_name [lindex $pins 0]] ne $end_name } {
    set pins [lreverse $pins]
  }
  set drivers {}
  foreach pin [lrange $pins 1 end] {
    if { [$pin is_top_level_port] } {
      break
    }
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [regexp {^(ICG|fakeram)} $master] } {
      break
    }
    lappend drivers [get_full_name $cell]
    if { [regexp {^(SDF|DFF)} $master] } {
      break
    }
  }
  return $drivers
}

proc endpoints_within { delay margin } {
  set names {}
  foreach end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    lappend names [get_full_name [[$end path] pin]]
  }
  return $names
}

# A swap stays when it helps its endpoint, leaves its own check's total
# negative slack no worse, and takes the other check's worst slack neither
# lower nor below its margin.
proc swap_along_paths { check margin other_margin } {
  if { $check eq "setup" } {
    set delay max
    set other min
    set property slack_max
    set flavour faster_flavour
  } else {
    set delay min
    set other max
    set property slack_min
    set flavour slower_flavour
  }
  set swapped 0
  foreach end_name [endpoints_within $delay $margin] {
    set end_pin [get_pins $end_name]
    foreach cell_name [path_drivers $end_name $delay] {
      set cell [get_cells $cell_name]
      set master [get_property $cell ref_name]
      set target [$flavour $master]
      if { $target eq "" || [llength [get_lib_cells -quiet */$target]] == 0 } {
        continue
      }
      set end_before [get_property $end_pin $property]
      set total_before [sta::total_negative_slack -$delay]
      set other_before [sta::worst_slack -$other]
      replace_cell $cell [lindex [get_lib_cells */$target] 0]
      set end_after [get_property $end_pin $property]
      set total_after [sta::total_negative_slack -$delay]
      set other_after [sta::worst_slack -$other]
      if { $end_after > $end_before && $total_after >= $total_before
           && $other_after >= min($other_before, $other_margin) } {
        puts [format "%s swap %s %s to %s: %s %.2f to %.2f ps" $check $cell_name $master $target $end_name $end_before $end_after]
        incr swapped
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
      if { [get_property $end_pin $property] >= $margin } {
        break
      }
    }
  }
  puts "$check swaps: $swapped"
}

# Margins
# The lead swaps below may spend setup and hold down to 5 ps, since the plan
# asks for the lead. In route-5 they took setup from +14.7 to +7.6 ps, on a
# path into way 2, whose clock had to move 43 ps earlier. The path swaps after
# them then work on every path within 15 ps of setup and 10 ps of hold, so that
# such a path gets faster flavours back.
set lead_margin 5
set setup_margin 15
set hold_margin 10

# Macro clock lead
# The plan puts the macro clock pins about 80 ps ahead of the clk registers.
# Routed, the repeaters on the long feeds to the outer ways came out slower
# than the tree builder's estimate, and the lead fell to 54 ps (route-3). The
# buffers of each macro's own branch, delay cells first, move to the next
# faster flavour while that macro arrives less than 80 ps ahead, and a swap
# stays only if setup and hold keep their margins. The shared root buffer is
# left alone, since it would move every macro at once.
source [file join [file dirname [file normalize [info script]]] clock_arrivals.tcl]
set macro_lead 80.0
set register_mean [lindex [arrival_spread [register_clock_pins clk]] 1]
proc branch_order { name } {
  if { [string match *_delay_* $name] } {
    return 0
  }
  if { [string match *_feed_* $name] } {
    return 1
  }
  return 2
}

# Buffers from a clock pin back to the clock port
proc clock_buffers_before { pin } {
  set names {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      break
    }
    lappend names [$inst getName]
    set net [$input getNet]
  }
  return $names
}

set lead_swaps 0
foreach pin [macro_clock_pins] {
  set branch {}
  foreach name [clock_buffers_before $pin] {
    if { [string match clk_macro_* $name] && $name ne "clk_macro_root" } {
      lappend branch [list [branch_order $name] $name]
    }
  }
  foreach entry [lsort -index 0 -integer [lsort -index 1 $branch]] {
    if { $register_mean - [pin_late_arrival $pin] >= $macro_lead } {
      break
    }
    set cell [get_cells [lindex $entry 1]]
    set master [get_property $cell ref_name]
    set target [faster_flavour $master]
    if { $target eq "" || [llength [get_lib_cells -quiet */$target]] == 0 } {
      continue
    }
    set setup_before [sta::worst_slack -max]
    set hold_before [sta::worst_slack -min]
    set arrival_before [pin_late_arrival $pin]
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
    if { [sta::worst_slack -max] >= min($setup_before, $lead_margin)
         && [sta::worst_slack -min] >= min($hold_before, $lead_margin) } {
      puts [format "lead swap %s %s to %s: %s %.1f to %.1f ps" [lindex $entry 1] $master $target \
        [get_full_name $pin] $arrival_before [pin_late_arrival $pin]]
      incr lead_swaps
    } else {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
  }
}
puts "lead swaps: $lead_swaps"
tee -file $report -append { report_clock_arrivals }

swap_along_paths setup $setup_margin $hold_margin
swap_along_paths hold $hold_margin $setup_margin

# Capturing flops
# A hold miss from a scan input port has only the port's own buffers to slow,
# and route-5 left one 1 ps short with all of them at the slowest flavour.
# The capturing flop's flavour moves its hold time, so each other flavour of
# that flop is tried and the best one that passes the same test stays.
set capture_swaps 0
foreach end_name [endpoints_within min $hold_margin] {
  set end_pin [get_pins $end_name]
  set cell [get_cells -of_objects $end_pin]
  set master [get_property $cell ref_name]
  if { ![regexp {^(SDF|DFF)} $master] } {
    continue
  }
  set end_before [get_property $end_pin slack_min]
  set total_before [sta::total_negative_slack -min]
  set setup_before [sta::worst_slack -max]
  set best $master
  set best_slack $end_before
  foreach target [list [faster_flavour $master] [slower_flavour $master]] {
    if { $target eq "" || [llength [get_lib_cells -quiet */$target]] == 0 } {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
    set end_after [get_property $end_pin slack_min]
    if { $end_after > $best_slack && [sta::total_negative_slack -min] >= $total_before
         && [sta::worst_slack -max] >= min($setup_before, $setup_margin) } {
      set best $target
      set best_slack $end_after
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$best] 0]
  if { $best ne $master } {
    puts [format "capture swap %s %s to %s: %s %.2f to %.2f ps" [get_full_name $cell] $master $best $end_name $end_before $best_slack]
    incr capture_swaps
  }
}
puts "capture swaps: $capture_swaps"

tee -file $report -append { report_eco_state "after the swaps" }

# The swaps must leave every wire in place.
set unwired_after [nets_without_wire $block]
if { $unwired_after != $unwired_before } {
  utl::error FLW 974 "The ECO left [expr { $unwired_after - $unwired_before }] more nets without a wire"
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
