# ECO reroute of the nets that the router left with a marker or that an edit
# left without a wire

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

# Nets without a wire
proc unwired_nets { block } {
  set names {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
      lappend names [$net getName]
    }
  }
  return $names
}
set unwired [unwired_nets $block]
puts "nets without a wire: [llength $unwired] $unwired"

if { [dict size $marked] == 0 && [llength $unwired] == 0 } {
  puts "nothing was rerouted: the router left no marker and every net has its wire, so the ECO database stands"
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_rerouted.odb
  exit 0
}

# Wires of the marked nets
# The router keeps every other wire as it is and draws these nets again on
# their stored guides. The fillers come out first, since the router may need
# the first metal above them.
remove_fillers
proc destroy_wire { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 976 "Net $name is not in the database"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
foreach name [dict keys $marked] {
  destroy_wire $block $name
}
foreach name $unwired {
  dict set marked $name 1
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

# Reroute
# The router can stop on a pin far from these nets with DRT-1231 (a flop's SE
# pin, route-4). The wire of that pin's net then comes out as well and the
# router runs again, at most three times.
set route_report $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
set router_stopped 0
for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
  file delete -force $route_report
  puts "reroute $attempt: [dict size $marked] nets"
  if { ![catch { detailed_route -output_drc $route_report -droute_end_iter 6 -verbose 1 } message] } {
    set router_stopped 0
    break
  }
  puts "the router stopped: $message"
  set router_stopped 1
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
  if { [llength $pins] == 0 } {
    break
  }
  foreach {match pin_name} $pins {
    set pin_name [string map {\\ {}} $pin_name]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
    if { $inst eq "NULL" } {
      utl::error FLW 979 "The router's pin $pin_name is not in the database"
    }
    set net [[$inst findITerm [string range $pin_name [expr { $split + 1 }] end]] getNet]
    puts "wire of [$net getName] taken out for $pin_name"
    destroy_wire $block [$net getName]
    dict set marked [$net getName] 1
  }
}
foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}

if { $router_stopped } {
  if { [llength $unwired] > 0 } {
    utl::error FLW 980 "The router stopped with [llength $unwired] nets still to wire"
  }
  puts "router markers: $markers before the reroute; the router stopped, so the ECO database stands"
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_rerouted.odb
  exit 0
}

# Every net with two or more pins keeps a wire.
set still_unwired [unwired_nets $block]
foreach name $still_unwired {
  puts "no wire: $name"
}
if { [llength $still_unwired] > 0 } {
  utl::error FLW 977 "[llength $still_unwired] nets have no wire after the reroute"
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement

# Markers after the reroute
if { ![file readable $route_report] } {
  utl::error FLW 978 "The router wrote no report $route_report"
}
set markers_after 0
set stream [open $route_report]
while { [gets $stream line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr markers_after
  }
}
close $stream
puts "router markers: $markers before the reroute, $markers_after after it; [llength $unwired] nets had no wire"

# A reroute that wired lost nets always stays. One for markers alone stays
# only if it leaves fewer than the route stage did.
if { [llength $unwired] > 0 || $markers_after < $markers } {
  puts "the reroute stands"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_rerouted.odb
} else {
  puts "the reroute left $markers_after markers against $markers, so the ECO database stands"
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_rerouted.odb
}
