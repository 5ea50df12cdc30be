# Static IR estimate on a placed database, before routing
#
# The load is a power-virus guess: every net toggling at half the clock rate,
# and each macro at the specification's figure. The feed points are those of
# the sign-off configuration's bump array.

set libs [concat [glob $::env(PLATFORM_DIR)/lib/NLDM/*_TT_nldm_2*.lib*] \
  [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_220123.lib] \
  [glob $::env(PLATFORM_DIR)/lib/NLDM/fakeram*_256x*.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib]]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
estimate_parasitics -placement

# Virus load
set_power_activity -global -activity 0.5
set_power_activity -input -activity 0.5
set macro_mw [dict create fakeram_256x128 4.0 fakeram_256x64 2.5 fakeram7_128x64 1.5]
set scale $::env(IR_SCALE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_mw $master] } {
    set watts [expr { [dict get $macro_mw $master] * 1e-3 }]
  } else {
    set sta_inst [sta::find_instance [$inst getName]]
    if { $sta_inst eq "NULL" } {
      continue
    }
    set watts [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
  }
  set watts [expr { $watts * $scale }]
  set total [expr { $total + $watts }]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}
puts [format "IR_ESTIMATE load %.2f mW at %.2f times the virus guess" [expr { $total * 1e3 }] $scale]

# Sheet resistance
# The kit's LEF gives none above M7. M8, M9 and their vias take the values of the
# layers below, as sign-off does.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Feed points
# Each point of the bump list becomes a small pin on its M9 strap, and the
# block's own supply pins become plain wires, so that only the bumps feed.
proc read_sources { path net } {
  set points {}
  set fh [open $path]
  set inside 0
  while { [gets $fh line] >= 0 } {
    if { [regexp "sources\\.$net\\s*=" $line] } {
      set inside 1
    } elseif { [regexp {^\s*sources\.} $line] } {
      set inside 0
    }
    if { $inside && [regexp {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> layer x y] } {
      lappend points [list $layer $x $y]
    }
  }
  close $fh
  return $points
}

set volts 0.7
set dbu [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set_pdnsim_net_voltage -net $name -voltage [expr { $name eq "VDD" ? $volts : 0.0 }]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if { $port eq "" } {
    set port [odb::dbBTerm_create $net ${name}_bump]
  }
  set pin [odb::dbBPin_create $port]
  set points [read_sources $::env(IR_SOURCES) $name]
  if { [llength $points] == 0 } {
    utl::error FLW 930 "No feed points for $name in $::env(IR_SOURCES)"
  }
  foreach point $points {
    lassign $point layer x y
    set half [expr { round(0.05 * $dbu) }]
    set cx [expr { round($x * $dbu) }]
    set cy [expr { round($y * $dbu) }]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr { $cx - $half }] [expr { $cy - $half }] \
      [expr { $cx + $half }] [expr { $cy + $half }]
  }
  $pin setPlacementStatus FIRM
  puts "IR_ESTIMATE $name: [llength $points] feed points"
}

foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $::env(IR_OUT)/$name.voltage.csv
}
