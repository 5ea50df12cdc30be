# Slow-corner setup of a placed or routed stage, worst path of each group

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place" }]
load_design $stage.odb $stage.sdc
if { $stage ne "3_place" } {
  set_propagated_clock [all_clocks]
}
if { $stage eq "5_1_grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The fakerams count as registers in timing; split them from the flops.
set macro_clocks {}
set macro_inputs {}
set flop_clocks {}
set flop_data {}
foreach cell [all_registers -cells] {
  set is_macro [string match fakeram* [get_property $cell ref_name]]
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set is_clock [get_property $pin is_clock]
    if { $is_macro && $is_clock } {
      lappend macro_clocks $pin
    } elseif { $is_macro } {
      lappend macro_inputs $pin
    } elseif { $is_clock } {
      lappend flop_clocks $pin
    } else {
      lappend flop_data $pin
    }
  }
}

puts "\n==== all groups"
report_tns -digits 1
report_wns -digits 1

set groups [dict create \
  macro_to_register [list -from $macro_clocks -to $flop_data] \
  register_to_macro [list -from $flop_clocks -to $macro_inputs] \
  input_to_register [list -from [all_inputs] -to [concat $flop_data $macro_inputs]] \
  register_to_output [list -from [concat $flop_clocks $macro_clocks] -to [all_outputs]] \
  register_to_register [list -from $flop_clocks -to $flop_data]]

dict for {name filter} $groups {
  puts "\n==== $name"
  report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 1 {*}$filter
}

# Failing endpoints of each group
# An endpoint counts once, under its worst path into it.
proc count_failing { pins } {
  set counts [list 0 0 0]
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $slack eq "INF" || $slack eq "" } {
      continue
    }
    foreach bound {0 -50 -100} index {0 1 2} {
      if { $slack < $bound } {
        lset counts $index [expr { [lindex $counts $index] + 1 }]
      }
    }
  }
  return $counts
}

puts "\n==== failing endpoints (slow corner, ps)"
puts [format "%-22s %8s %8s %8s" group "< 0" "< -50" "< -100"]
dict for {name ends} [dict create \
  register_data $flop_data \
  macro_inputs $macro_inputs \
  outputs [all_outputs]] {
  puts [format "%-22s %8d %8d %8d" $name {*}[count_failing $ends]]
}

# Worst path of each timing class of the 1 GHz trial
# Start and end registers are found by name, since the flat netlist keeps
# the RTL's register names.
proc cells_named { pattern } {
  set cells {}
  foreach cell [get_cells *] {
    if { [regexp $pattern [get_full_name $cell]] } {
      lappend cells $cell
    }
  }
  return $cells
}

proc class_slack { from to } {
  set paths [find_timing_paths -path_delay max -corner slow -from $from -to $to -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "no path"
  }
  set path [lindex $paths 0]
  return [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set block_registers [cells_named {^u_fetch_queue\.g_entry\[[0-9]+\]\.block_q}]
set response_registers [cells_named {^u_fetch_queue\.fetch_rsp_}]
set data_macros [cells_named {^u_data_.*u_macro$}]
set classes [dict create \
  squash_to_response [list [cells_named {^u_snoop\.squash_}] $response_registers] \
  f2_hit_to_block [list [concat [cells_named {^u_lookup\.f2_}] [cells_named {^u_tag_ways.*u_macro$}]] $block_registers] \
  fill_set_to_data [list [cells_named {^u_miss\.fill_set}] $data_macros] \
  flush_to_lookup [list [get_ports fetch_flush] [cells_named {^u_fetch_queue\.lookup_}]] \
  cache_enable_to_block [list [cells_named {^u_csr\.cache_enable}] $block_registers] \
  response_gate_enable [list [all_registers -clock_pins] [get_pins u_fetch_queue.u_response_gate.u_icg/ENA]]]

puts "\n==== timing classes (slow corner, ps)"
dict for {name ends} $classes {
  puts [format "%-22s %s" $name [class_slack {*}$ends]]
}
