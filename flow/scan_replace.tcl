# Scan flop swap, run after the floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set top_module [$block getTopModule]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan_replace: port scan_en is missing or unconnected"
}
set scan_enable [$scan_enable_port getNet]

# The ASAP7 scan flop SDFHx* has only QN. A DFFHQN* keeps its size and flavour.
# A DFFHQx4 becomes an SDFHx4 behind an inverter on D, so that QN still carries Q.
# SI is tied to the flop's own QN until scan_stitch.tcl builds the chains.
set swapped 0
set inverted 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQ(N?)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> negated size flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      error "scan_replace: [$flop getName] is a $master_name, which has no scan equivalent here"
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_replace: SDFHx${size}_ASAP7_75t_$flavour is not in the loaded libraries"
  }

  set name [$flop getName]
  set module [$flop getModule]
  set output_pin [expr {$negated eq "N" ? "QN" : "Q"}]
  set data_net [[$flop findITerm D] getNet]
  set clock_net [[$flop findITerm CLK] getNet]
  set output_net [[$flop findITerm $output_pin] getNet]
  set placed [$flop isPlaced]
  set location [$flop getLocation]
  set orient [$flop getOrient]
  set status [$flop getPlacementStatus]
  if {$data_net eq "NULL" || $clock_net eq "NULL"} {
    error "scan_replace: $name has no D or CLK net"
  }

  odb::dbInst_destroy $flop
  if {$module ne "NULL" && $module ne $top_module} {
    set scan_flop [odb::dbInst_create $block $scan_master $name 0 $module]
  } else {
    set scan_flop [odb::dbInst_create $block $scan_master $name]
  }
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_scan_q"]
  }

  if {$negated eq "N"} {
    [$scan_flop findITerm D] connect $data_net
  } else {
    set inverter_master [$db findMaster INVx1_ASAP7_75t_$flavour]
    set inverted_net [odb::dbNet_create $block "${name}_d_inverted"]
    set inverter [odb::dbInst_create $block $inverter_master "${name}_d_inverter"]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    [$scan_flop findITerm D] connect $inverted_net
    if {$placed} {
      $inverter setLocation {*}$location
      $inverter setPlacementStatus PLACED
    }
    incr inverted
  }
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm QN] connect $output_net
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output_net

  if {$placed} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

if {$swapped == 0} {
  error "scan_replace: no DFFHQN or DFFHQ flop found"
}
puts "scan_replace: $swapped flops swapped for SDFH scan flops, $inverted of them behind a D inverter"
