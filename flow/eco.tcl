# Routing ECO on the filled, routed database: the signal nets that the router's
# last markers name are ripped up and routed again on their own guides, and
# names that sign-off cannot match are changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Nets in the markers
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file readable $report] } {
  utl::error FLW 971 "No router report $report"
}
set block [ord::get_db_block]
set names {}
set markers 0
set stream [open $report]
while { [gets $stream line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr markers
  }
  if { [regexp {^\s*srcs:} $line] } {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if { [lsearch -exact $names $name] < 0 } {
        lappend names $name
      }
    }
  }
}
close $stream

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 972 "Marker names net $name, which the database does not hold"
  }
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  lappend nets $net
}
puts "router markers: $markers, signal nets in them: [llength $nets]"

# Rip-up and reroute
if { [llength $nets] > 0 } {
  foreach net $nets {
    puts "rerouting [$net getName]"
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 8 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if { ![design_is_routed] } {
    utl::error FLW 973 "Nets are left unrouted after the ECO"
  }
}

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

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
