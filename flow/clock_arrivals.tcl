# Clock arrival figures at registers and macros, at the slow corner

proc pin_late_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || ![string is double -strict $arrival] } {
    utl::error FLW 931 "No clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc register_clock_pins { clock_name } {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock_name] -clock_pins]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

# min, mean and max late arrival over a list of pins
proc arrival_spread { pins } {
  if { [llength $pins] == 0 } {
    utl::error FLW 932 "No clock pins to measure"
  }
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach pin $pins {
    set arrival [pin_late_arrival $pin]
    set low [expr { min($low, $arrival) }]
    set high [expr { max($high, $arrival) }]
    set sum [expr { $sum + $arrival }]
  }
  return [list $low [expr { $sum / [llength $pins] }] $high [llength $pins]]
}

# Prints the table and returns the figures as a dict
proc report_clock_arrivals { } {
  set figures {}
  set register_mean {}
  puts [format "%-22s %6s %9s %9s %9s %9s" group pins min_ps mean_ps max_ps skew_ps]
  foreach clock_name {clk cfg_clk} {
    lassign [arrival_spread [register_clock_pins $clock_name]] low mean high count
    dict set register_mean $clock_name $mean
    dict set figures ${clock_name}_insertion_ps $mean
    dict set figures ${clock_name}_skew_ps [expr { $high - $low }]
    puts [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" "$clock_name registers" $count $low $mean $high [expr { $high - $low }]]
  }
  lassign [arrival_spread [macro_clock_pins]] low mean high count
  puts [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" "clk macros" $count $low $mean $high [expr { $high - $low }]]
  dict set figures macro_insertion_ps $mean
  dict set figures macro_skew_ps [expr { $high - $low }]
  dict set figures macro_lead_ps [expr { [dict get $register_mean clk] - $mean }]
  dict set figures cfg_clk_offset_ps [expr { [dict get $register_mean cfg_clk] - [dict get $register_mean clk] }]
  puts [format "macro branch ahead of clk registers by %.1f ps" [dict get $figures macro_lead_ps]]
  puts [format "cfg_clk registers behind clk registers by %.1f ps" [dict get $figures cfg_clk_offset_ps]]
  return $figures
}
