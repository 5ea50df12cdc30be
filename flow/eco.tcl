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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
write_spef $spef

# Global routes for the nets that the repair changes
# Unchanged nets keep their extracted parasitics. A net that a repair
# changes is estimated from its incremental global route until the router
# has drawn it.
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

# Netlist and placement before the repair
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc instance_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [instance_state $inst]
}

# Repair
# Slew first, since its buffers move setup; then hold, then setup. The
# margins cover the difference between a global-route estimate and the
# extracted wire on the changed nets.
repair_design -slew_margin 10 -verbose
repair_timing -hold -hold_margin 5 -verbose
repair_timing -setup -setup_margin 5 -verbose

# Legal sites for the new and resized cells
# Every other cell is locked while the legalizer runs, so that only the
# repaired cells move and the rest of the routing stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $instances_before $name]
       && [dict get $instances_before $name] eq [instance_state $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
tee -file $report -append { report_eco_state "after repair, changed nets estimated" }

# Wires of the changed nets
# A net whose pins changed, or whose cells were added, resized or moved,
# loses its wire, and the router draws it again on its new guide.
set changed_instances [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $instances_before $name] || [dict get $instances_before $name] ne [instance_state $inst] } {
    dict set changed_instances $name 1
  }
}
set cleared 0
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net] }]
  foreach iterm [$net getITerms] {
    if { [dict exists $changed_instances [[$iterm getInst] getName]] } {
      set changed 1
      break
    }
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    incr unrouted
  } elseif { $changed } {
    odb::dbWire_destroy $wire
    incr cleared
    incr unrouted
  }
}
puts "changed instances: [dict size $changed_instances], wires cleared here: $cleared, nets to route: $unrouted"
global_connect

# Detailed routing of the changed nets
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -droute_end_iter 8 -verbose 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 973 "Nets are left unrouted after the ECO"
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
