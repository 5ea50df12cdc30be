# Worst setup and hold slack of the paths between clk and cfg_clk at one
# corner, on the final database with sign-off's extracted parasitics
#
# One corner a session, since with both loaded the fast corner takes slow
# delays. Each line printed is "offset FROM TO CHECK SLACK_PS", and
# scripts/clock_offset.py turns the lines of both corners into the window in
# which cfg_clk may arrive against clk at the pins.

set corner $::env(OFFSET_CORNER)
set libraries_variable [string toupper $corner]_LIB_FILES
if { ![info exists ::env($libraries_variable)] || [llength $::env($libraries_variable)] == 0 } {
  puts "FAIL libraries: $libraries_variable is empty"
  exit 1
}
foreach path [list $::env(OFFSET_ODB) $::env(OFFSET_SDC) $::env(OFFSET_SPEF)] {
  if { ![file readable $path] } {
    puts "FAIL inputs: $path cannot be read"
    exit 1
  }
}
foreach library $::env($libraries_variable) {
  read_liberty $library
}
read_db $::env(OFFSET_ODB)
read_spef $::env(OFFSET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OFFSET_SDC)
set_propagated_clock [all_clocks]

# Slacks in the libraries' time unit, which the check below holds to ps
if { abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6 } {
  puts "FAIL units: the time unit is [sta::unit_scale time] s, not 1 ps"
  exit 1
}

puts "offset corner $corner"
foreach {from to} {cfg_clk clk clk cfg_clk} {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      puts "FAIL paths: no $check path from $from to $to"
      exit 1
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "offset %s %s %s %.1f" $from $to $check $slack]
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -format end -digits 1
  }
}
