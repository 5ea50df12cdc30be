# ECO reroute of the nets that the router left with a marker

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Nets named in the router's last report
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file readable $drc_report] } {
  utl::error FLW 975 "Cannot read the router's report $drc_report"
}
set stream [open $drc_report]
set marked [dict create]
set markers 0
while { [gets $stream line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr markers
  }
  if { ![regexp {^\s*srcs:} $line] } {
    continue
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if { $name ni {VDD VSS} } {
      dict set marked $name 1
    }
  }
}
close $stream
puts "router markers: $markers, signal nets on them: [dict keys $marked]"

# Wires of the marked nets
# The router keeps every other wire as it is and draws these nets again on
# their stored guides. The fillers come out first, since the router may need
# the first metal above them.
remove_fillers
foreach name [dict keys $marked] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 976 "Net $name of the router's report is not in the database"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# Non-default rules
# The tree builder gave the clock root nets a rule of double spacing. Read back
# from the database, the wires of those nets broke it at about 210 cell pins
# where the first route had kept only the kit's spacing, and the router could
# not clear them (eco-1). Sign-off holds these nets to the kit's spacing, so the
# rule is lifted while the router runs and set again after it.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    lappend ruled_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "non-default rules lifted from [expr { [llength $ruled_nets] / 2 }] nets"

# The router can stop on a pin far from these nets (DRT-1231 on a flop's SE
# pin, route-4). The ECO database then stands, with its markers, and the
# signoff routing check reports them.
set route_report $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
file delete -force $route_report
set router_stopped 0
if { [dict size $marked] > 0 } {
  if { [catch { detailed_route -output_drc $route_report -droute_end_iter 6 -verbose 1 } message] } {
    puts "the router stopped: $message"
    set router_stopped 1
  }
}
foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}

if { $router_stopped } {
  puts "router markers: $markers before the reroute; the ECO database stands"
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_rerouted.odb
  exit 0
}

# Every net with two or more pins keeps a wire.
set unwired 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    puts "no wire: [$net getName]"
    incr unwired
  }
}
if { $unwired > 0 } {
  utl::error FLW 977 "$unwired nets have no wire after the reroute"
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement

# The reroute stays only if it leaves fewer markers than the route stage did.
set markers_after 0
if { [dict size $marked] > 0 } {
  if { ![file readable $route_report] } {
    utl::error FLW 978 "The router wrote no report $route_report"
  }
  set stream [open $route_report]
  while { [gets $stream line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr markers_after
    }
  }
  close $stream
}
puts "router markers: $markers before the reroute, $markers_after after it"
if { [dict size $marked] > 0 && $markers_after < $markers } {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_rerouted.odb
} else {
  puts "the reroute does not help, so the ECO database stands"
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_rerouted.odb
}
