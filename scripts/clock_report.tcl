# Clock insertion delay and skew of omolon_l1i at the slow corner, on the
# database of stage CLOCK_STAGE (4_cts, 5_1_grt or 6_final), against the
# clock plan: macros 60 to 100 ps ahead of the clk registers, cfg_clk
# registers within 20 ps of the clk registers

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(CLOCK_STAGE)
foreach suffix {odb sdc} {
  if { ![file readable $::env(RESULTS_DIR)/$stage.$suffix] } {
    puts "FAIL inputs: $::env(RESULTS_DIR)/$stage.$suffix cannot be read"
    exit 1
  }
}
load_design $stage.odb $stage.sdc

# Parasitics
set spef $::env(RESULTS_DIR)/6_final.spef
if { $stage eq "6_final" && [file readable $spef] } {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  puts "parasitics: extracted ($spef)"
} elseif { [string match 5_* $stage] } {
  estimate_parasitics -global_routing
  puts "parasitics: global-route estimate"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

source [file join [file dirname [file normalize [info script]]] .. flow clock_arrivals.tcl]
set figures [report_clock_arrivals]
puts "macro clock pin arrivals (ps)"
foreach pin [lsort -command {apply {{a b} {
    expr { [pin_late_arrival $a] < [pin_late_arrival $b] ? -1 : 1 } }}} [macro_clock_pins]] {
  puts [format "  %-36s %7.1f" [get_full_name $pin] [pin_late_arrival $pin]]
}
report_clock_skew -setup

# Plan
set failures 0
set lead [dict get $figures macro_lead_ps]
if { $lead < 60.0 || $lead > 100.0 } {
  puts [format "FAIL macro lead: %.1f ps, outside 60 to 100 ps" $lead]
  incr failures
} else {
  puts [format "PASS macro lead: %.1f ps" $lead]
}
set offset [dict get $figures cfg_clk_offset_ps]
if { abs($offset) > 20.0 } {
  puts [format "FAIL cfg_clk balance: %.1f ps from clk, over 20 ps" $offset]
  incr failures
} else {
  puts [format "PASS cfg_clk balance: %.1f ps from clk" $offset]
}
foreach {name value} $figures {
  puts [format "FIGURE %s %.1f" $name $value]
}
exit [expr { $failures > 0 }]
