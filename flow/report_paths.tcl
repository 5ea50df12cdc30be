# Slow-corner setup after placement, worst path of each group

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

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
