# Liberty model of the routed block at one corner, from its own timing
#
# Only that corner's libraries are loaded. With both corners in one session,
# the fast model gets the slow corner's clock-to-output, which hides hold
# misses at the top.
#
# The arcs are the block's static timing as sign-off sees it: extracted
# parasitics, propagated clocks and the SDC's derates. A Liberty arc has one
# delay, so the slow model takes each output's clock-to-output from the max
# paths, for the parent's setup, and the fast model from the min paths, for its
# hold. Both carry setup and hold checks. The parent applies its own clock
# uncertainty at the model's checks, so the model leaves it out, and the
# parent must keep its derates off the model's arcs, which hold the block's.

set corner $::env(HANDOFF_CORNER)
if { $corner ni {slow fast} } {
  utl::error FLW 968 "Corner $corner is neither slow nor fast"
}
set output_side [expr { $corner eq "slow" ? "max" : "min" }]
set libraries_variable [string toupper $corner]_LIB_FILES
if { ![info exists ::env($libraries_variable)] || [llength $::env($libraries_variable)] == 0 } {
  utl::error FLW 961 "No libraries for corner $corner: $libraries_variable is empty"
}
foreach library $::env($libraries_variable) {
  read_liberty $library
}

# Block as sign-off reads it
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set design [$block getName]
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set mode $::env(HANDOFF_MODE)

# The SDC's driving cells, put back before each sweep point
set sdc_drivers {}
set command {}
set sdc [open $::env(HANDOFF_SDC)]
foreach line [split [read $sdc] \n] {
  append command $line \n
  if { [info complete $command] } {
    if { [regexp {^\s*set_driving_cell\M} $command] } {
      lappend sdc_drivers $command
    }
    set command {}
  }
}
close $sdc
if { ![llength $sdc_drivers] } {
  utl::error FLW 962 "$::env(HANDOFF_SDC) sets no driving cell"
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

# Ports
set clock_of {}
set clock_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
    dict set clock_port [get_name $clock] [get_full_name $source]
  }
}
set inputs {}
set outputs {}
set port_object {}
set pins [[sta::top_instance] pin_iterator]
while { [$pins has_next] } {
  set pin [$pins next]
  set name [get_full_name $pin]
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  dict set port_object $name [$pin port]
  switch [sta::pin_direction $pin] {
    input { lappend inputs $name }
    output { lappend outputs $name }
    default { utl::error FLW 969 "Port $name is [sta::pin_direction $pin], which the model does not cover" }
  }
}
$pins finish
set inputs [lsort $inputs]
set outputs [lsort $outputs]
set data_inputs [lmap name $inputs { expr { [dict exists $clock_of $name] ? [continue] : $name } }]
set data_ports [lmap name $data_inputs { dict get $port_object $name }]
set clock_ports [lmap name [dict keys $clock_of] { dict get $port_object $name }]

# Input pin capacitance
# The port net's pin and wire capacitance, since the parent's driver sees it
# all as one load.
foreach name $inputs {
  set net [[[sta::find_pin $name] term] net]
  foreach side {min max} {
    dict set capacitance $name $side [expr { [$net capacitance [sta::cmd_scene] $side] * 1e15 }]
  }
}

# Sweep points
# Drivers from strong to weak, with the SDC's own (an empty name) in between,
# set the input slews. The clocks keep no uncertainty, which the parent adds.
# The model has no arc from an input to an output, so there must be a
# register between them.
set data_drivers {BUFx12f_ASAP7_75t_R BUFx4_ASAP7_75t_R {} HB1xp67_ASAP7_75t_R}
set clock_drivers {BUFx4_ASAP7_75t_R {} HB1xp67_ASAP7_75t_R}
set loads {1 5 20 50}
if { [llength [find_timing_paths -from $data_ports -to [all_outputs]]] } {
  utl::error FLW 981 "An input reaches an output without a register"
}
set_clock_uncertainty 0 [all_clocks]

# Output nets' parasitics
# OpenSTA keeps a net's reduced parasitics, which include the load of the
# time, when set_load changes, so the output nets are read again from a SPEF
# of their own at each load.
set output_nets {}
foreach name $outputs {
  dict set output_nets [get_full_name [[[sta::find_pin $name] term] net]] {}
}
set output_spef $::env(HANDOFF_WORK)/${design}_${corner}_outputs.spef
file mkdir $::env(HANDOFF_WORK)
set spef_in [open $::env(HANDOFF_SPEF)]
set spef_out [open $output_spef w]
set header 1
set wanted {}
set found 0
while { [gets $spef_in line] >= 0 } {
  if { [regexp {^\*D_NET (\S+)} $line -> net] } {
    set header 0
    set keep [expr { [dict exists $wanted $net] || [dict exists $output_nets $net] }]
    incr found $keep
  } elseif { $header } {
    if { [regexp {^(\*\d+) (\S+)$} $line -> id net] && [dict exists $output_nets $net] } {
      dict set wanted $id {}
    }
    puts $spef_out $line
    continue
  }
  if { $keep } {
    puts $spef_out $line
  }
}
close $spef_in
close $spef_out
if { $found != [dict size $output_nets] } {
  utl::error FLW 986 "$::env(HANDOFF_SPEF) holds $found of the [dict size $output_nets] output nets"
}

proc set_drivers { data_step clock_step } {
  foreach command $::sdc_drivers {
    uplevel #0 $command
  }
  set cell [lindex $::data_drivers $data_step]
  if { $cell ne "" } {
    set_driving_cell -lib_cell $cell -pin Y $::data_ports
  }
  set cell [lindex $::clock_drivers $clock_step]
  if { $cell ne "" } {
    set_driving_cell -lib_cell $cell -pin Y $::clock_ports
  }
}

proc path_clock { path name } {
  if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge] } {
    utl::error FLW 982 "$name: path tag not understood: [$path tag]"
  }
  return [list $clock [expr { $edge eq "^" ? "rise" : "fall" }]]
}

# Keeps the most demanding of several paths
proc keep { key value side } {
  global raw
  if { ![info exists raw($key)] || ($side eq "max" ? $value > $raw($key) : $value < $raw($key)) } {
    set raw($key) $value
  }
}

# Figures at the ports
# The required time at an input is what the check's figure rests on; it lies
# before the driving cell and the port net.
proc measure_inputs { point } {
  foreach name $::data_inputs {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while { [$paths has_next] } {
          set path [$paths next]
          lassign [path_clock $path $name] clock
          set required [ps [$path required]]
          if { abs($required) > 1e9 } {
            continue
          }

          # An input whose paths reach no timing check can keep a required
          # time of exactly zero, which no timed input has.
          if { $required == 0.0 } {
            continue
          }
          dict set ::arcs $name [list [expr { $side eq "max" ? "setup" : "hold" }] $clock rise] {}
          keep [list required $name $clock rise $rf $side {*}$point] $required \
            [expr { $side eq "max" ? "min" : "max" }]
        }
        $paths finish
      }
    }
  }
}

proc measure_outputs { point } {
  foreach name $::outputs {
    set port [dict get $::port_object $name]

    # Brings the arrivals up to date as far as this output
    set pin [sta::find_pin $name]
    get_property $pin arrival_${::output_side}_rise
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $::output_side]
      while { [$paths has_next] } {
        set path [$paths next]
        lassign [path_clock $path $name] clock edge
        set arrival [ps [$path arrival]]
        if { abs($arrival) > 1e9 } {
          continue
        }
        dict set ::arcs $name [list delay $clock $edge] {}
        keep [list arrival $name $clock $edge $rf {*}$point] \
          [expr { $arrival - [ps [[sta::find_clock $clock] time $edge]] }] $::output_side
        set ::raw([list transition $name $clock $edge $rf {*}$point]) \
          [get_property $port slew_${::output_side}_$rf]
      }
      $paths finish
    }
  }
}

# Clock insertion
# Every register and macro clock pin counts, the clock gates do not.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set gate 0
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      set role [$edge role]
      if { $role in {"Reg Clk to Q" "Latch En to Q" combinational} && [sta::is_clock [$edge to_pin]] } {
        set gate 1
      }
    }
    $edges finish
    if { !$gate } {
      lappend sinks $vertex
    }
  }
  return $sinks
}

proc measure_insertion { clock_step } {
  foreach vertex $::sinks {
    foreach rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while { [$paths has_next] } {
          set path [$paths next]
          if { [regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] \(clock prop\)} [$path tag] -> clock] } {
            keep [list insertion $clock $side $rf $clock_step] \
              [expr { [ps [$path arrival]] - [ps [[sta::find_clock $clock] time $rf]] }] $side
          }
        }
        $paths finish
      }
    }
  }
}

# Sweep on the extracted block
# The loads change last, since each needs the output nets' parasitics read
# again and so a full update. Clock slews move an output's delay through the
# clock tree alone, so the delays at other clock slews are those at the
# SDC's clock driver shifted by what that slew does at the SDC's loads.
set started [clock seconds]
set arcs {}
set own_data_step [lsearch -exact $data_drivers {}]
set own_clock_step [lsearch -exact $clock_drivers {}]
sta::find_requireds
set sinks [clock_sinks]
measure_inputs [list $own_data_step $own_clock_step]
measure_outputs [list sdc $own_clock_step]
measure_insertion $own_clock_step
foreach clock_step [concat $own_clock_step [lsearch -all -not -exact $clock_drivers {}]] {
  for { set data_step 0 } { $data_step < [llength $data_drivers] } { incr data_step } {
    if { $clock_step == $own_clock_step && $data_step == $own_data_step } {
      continue
    }
    set_drivers $data_step $clock_step
    sta::find_requireds
    measure_inputs [list $data_step $clock_step]
    if { $clock_step != $own_clock_step && $data_step == 0 } {
      measure_outputs [list sdc $clock_step]
      measure_insertion $clock_step
    }
  }
}
set_drivers $own_data_step $own_clock_step
for { set load_step 0 } { $load_step < [llength $loads] } { incr load_step } {
  set_load [lindex $loads $load_step] [all_outputs]
  read_spef $output_spef
  measure_outputs [list $load_step $own_clock_step]
}

# Drivers as the parent sees them
# The parent times its driver into the model's pin capacitance alone, without
# the port net's wire. Its delay and slew there come from the same drivers on
# a lumped load, which replaces the extracted port nets from here on; the
# model's checks and delays are taken against them.
proc lump_port_nets { names } {
  foreach name $names {
    set port [dict get $::port_object $name]
    foreach side {min max} {
      sta::set_pi_model -$side $port [dict get $::capacitance $name $side] 0 0
    }
    set ::loads_of($name) {}
    set net_pins [[[[sta::find_pin $name] term] net] pin_iterator]
    while { [$net_pins has_next] } {
      set pin [$net_pins next]
      if { [$pin is_load] } {
        lappend ::loads_of($name) $pin
        sta::set_elmore $port $pin 0
      }
    }
    $net_pins finish
  }
}

proc arrival_at { pin rf side } {
  set arrival [get_property $pin arrival_${side}_$rf]
  return [expr { [string is double -strict $arrival] && abs($arrival) < 1e9 ? $arrival : "" }]
}

proc measure_drivers { names step } {
  foreach name $names {
    if { ![llength $::loads_of($name)] } {
      continue
    }
    foreach side {min max} {
      foreach rf {rise fall} {
        set at_port [arrival_at [sta::find_pin $name] $rf $side]
        set at_load [arrival_at [lindex $::loads_of($name) 0] $rf $side]
        if { $at_port ne "" && $at_load ne "" } {
          set ::raw([list drive $name $side $rf $step]) [expr { $at_load - $at_port }]
        }
        set ::raw([list pin_slew $name $side $rf $step]) \
          [get_property [dict get $::port_object $name] slew_${side}_$rf]
      }
    }
  }
}

# The data inputs' arrivals refer to a register clock pin, so the clock
# drivers stay the SDC's while the data drivers change.
lump_port_nets $data_inputs
for { set step 0 } { $step < [llength $data_drivers] } { incr step } {
  set_drivers $step $own_clock_step
  measure_drivers $data_inputs $step
}
lump_port_nets [dict keys $clock_of]
for { set step 0 } { $step < [llength $clock_drivers] } { incr step } {
  set_drivers $own_data_step $step
  measure_drivers [dict keys $clock_of] $step
}
utl::info FLW 983 "Swept [llength $data_drivers] data and [llength $clock_drivers] clock drivers at $corner\
  in [expr { [clock seconds] - $started }] s"

# Figures of the model
# With d the parent's drive delay, R the block's required time at an input
# and T the capture edge, setup is T + d(clock) - d(data) - R and hold is
# R + d(data) - d(clock); a delay is the block's arrival less d(clock).
proc figure { key } {
  if { ![info exists ::raw($key)] } {
    utl::error FLW 984 "No figure for [join $key]"
  }
  return $::raw($key)
}

proc value { kind name clock edge rf data_step clock_step } {
  set pin [dict get $::clock_port $clock]
  switch $kind {
    setup {
      return [expr { [ps [[sta::find_clock $clock] period]] + [figure [list drive $pin min $edge $clock_step]]
        - [figure [list drive $name max $rf $data_step]]
        - [figure [list required $name $clock $edge $rf max $data_step $clock_step]] }]
    }
    hold {
      return [expr { [figure [list required $name $clock $edge $rf min $data_step $clock_step]]
        + [figure [list drive $name min $rf $data_step]] - [figure [list drive $pin max $edge $clock_step]] }]
    }
    delay {
      set own $::own_clock_step
      return [expr { [figure [list arrival $name $clock $edge $rf $data_step $own]]
        + [figure [list arrival $name $clock $edge $rf sdc $clock_step]]
        - [figure [list arrival $name $clock $edge $rf sdc $own]]
        - [figure [list drive $pin $::output_side $edge $clock_step]] }]
    }
    transition {
      return [figure [list transition $name $clock $edge $rf $data_step $::own_clock_step]]
    }
  }
}

# Liberty
proc number { value } {
  return [format %.3f $value]
}

proc index { values } {
  return "(\"[join [lmap value $values { number $value }] {, }]\")"
}

proc table { group template index_1 index_2 rows } {
  set lines [list "$group ($template) \{" "  index_1 [index $index_1];"]
  if { [llength $index_2] } {
    lappend lines "  index_2 [index $index_2];"
  }
  set quoted [lmap row $rows { format {"%s"} [join [lmap value $row { number $value }] {, }] }]
  lappend lines "  values ([join $quoted ", \\\n    "]);" "\}"
  return $lines
}

proc indent { lines spaces } {
  set pad [string repeat " " $spaces]
  return [lmap line [split [join $lines \n] \n] { string cat $pad $line }]
}

# Sweep points of an axis by the parent's slew at the pin
# Drivers set apart by strength can still give nearly the same slew into a
# small load, so of points within 10% of each other only the first is kept,
# the SDC's own driver before the others.
proc axis { name side rf drivers } {
  set order [concat [lsearch -all -exact $drivers {}] [lsearch -all -not -exact $drivers {}]]
  set kept {}
  foreach step $order {
    set slew [figure [list pin_slew $name $side $rf $step]]
    set apart 1
    foreach point $kept {
      if { abs($slew - [lindex $point 1]) <= 0.1 * max($slew, [lindex $point 1]) } {
        set apart 0
      }
    }
    if { $apart } {
      lappend kept [list $step $slew]
    }
  }
  if { [llength $kept] < 2 } {
    utl::error FLW 985 "The drivers give $name one $side $rf slew"
  }
  return [lsort -real -index 1 $kept]
}

proc port_arcs { name } {
  if { ![dict exists $::arcs $name] } {
    return {}
  }
  return [lsort [dict keys [dict get $::arcs $name]]]
}

proc capacitance_lines { name } {
  set low [number [dict get $::capacitance $name min]]
  set high [number [dict get $::capacitance $name max]]
  return [list "capacitance : $high;" "rise_capacitance : $high;" "rise_capacitance_range ($low, $high);" \
    "fall_capacitance : $high;" "fall_capacitance_range ($low, $high);"]
}

proc input_pin { name } {
  set lines [list "direction : input;" {*}[capacitance_lines $name] \
    "related_power_pin : VDD;" "related_ground_pin : VSS;"]
  foreach arc [port_arcs $name] {
    lassign $arc kind clock edge
    set pin [dict get $::clock_port $clock]
    set timing [list "related_pin : \"$pin\";" "timing_type : ${kind}_rising;"]
    set data_side [expr { $kind eq "setup" ? "max" : "min" }]
    set clock_axis [axis $pin [expr { $kind eq "setup" ? "min" : "max" }] $edge $::clock_drivers]
    foreach rf {rise fall} {
      if { ![info exists ::raw([list required $name $clock $edge $rf $data_side 0 0])] } {
        continue
      }
      set data_axis [axis $name $data_side $rf $::data_drivers]
      set rows [lmap data_point $data_axis {
        lmap clock_point $clock_axis {
          value $kind $name $clock $edge $rf [lindex $data_point 0] [lindex $clock_point 0]
        }
      }]
      lappend timing {*}[table ${rf}_constraint constraint [lmap point $data_axis { lindex $point 1 }] \
        [lmap point $clock_axis { lindex $point 1 }] $rows]
    }
    lappend lines "timing () \{" {*}[indent $timing 2] "\}"
  }
  return $lines
}

proc clock_pin { name } {
  set clock [dict get $::clock_of $name]
  set lines [list "direction : input;" "clock : true;" {*}[capacitance_lines $name] \
    "related_power_pin : VDD;" "related_ground_pin : VSS;"]
  foreach side {min max} {
    set timing [list "timing_sense : positive_unate;" "timing_type : ${side}_clock_tree_path;"]
    foreach rf {rise fall} {
      set clock_axis [axis $name $side $rf $::clock_drivers]
      set values [lmap point $clock_axis {
        expr { [figure [list insertion $clock $side $rf [lindex $point 0]]]
          - [figure [list drive $name $side $rf [lindex $point 0]]] }
      }]
      set slews [lmap point $clock_axis { lindex $point 1 }]
      lappend timing {*}[table cell_$rf insertion $slews {} [list $values]]
    }
    lappend lines "timing () \{" {*}[indent $timing 2] "\}"
  }
  return $lines
}

proc output_pin { name } {
  set lines [list "direction : output;" "related_power_pin : VDD;" "related_ground_pin : VSS;"]
  foreach arc [port_arcs $name] {
    lassign $arc - clock edge
    set pin [dict get $::clock_port $clock]
    set timing [list "related_pin : \"$pin\";" \
      "timing_type : [expr { $edge eq "rise" ? "rising_edge" : "falling_edge" }];"]
    set clock_axis [axis $pin $::output_side $edge $::clock_drivers]
    foreach rf {rise fall} {
      if { ![info exists ::raw([list arrival $name $clock $edge $rf 0 $::own_clock_step])] } {
        continue
      }
      foreach {group kind} [list cell_$rf delay ${rf}_transition transition] {
        set rows [lmap clock_point $clock_axis {
          lmap load_step [lsearch -all $::loads *] {
            value $kind $name $clock $edge $rf $load_step [lindex $clock_point 0]
          }
        }]
        lappend timing {*}[table $group delay [lmap point $clock_axis { lindex $point 1 }] $::loads $rows]
      }
    }
    lappend lines "timing () \{" {*}[indent $timing 2] "\}"
  }
  return $lines
}

proc pin_group { name } {
  if { [dict exists $::clock_of $name] } {
    set body [clock_pin $name]
  } elseif { $name in $::inputs } {
    set body [input_pin $name]
  } else {
    set body [output_pin $name]
  }
  return [list "pin (\"$name\") \{" {*}[indent $body 2] "\}"]
}

# Buses by their base name
set buses {}
set ports [[[sta::top_instance] cell] port_iterator]
while { [$ports has_next] } {
  set port [$ports next]
  if { [$port is_bus] } {
    regexp {^(.*)\[(\d+):(\d+)\]$} [$port bus_name] -> base from to
    set members {}
    set bits [$port member_iterator]
    while { [$bits has_next] } {
      lappend members [get_name [$bits next]]
    }
    $bits finish
    dict set buses $base [list $from $to $members]
  }
}
$ports finish

set library [lindex [get_libs *] 0]
set conditions [$library default_operating_conditions]
set voltage [format %.3f [$conditions voltage]]
# The functional models keep the library names of release 1.0.
set library_name [expr { $mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner" }]
set lines [list "library ($library_name) \{" \
  "  delay_model : table_lookup;" \
  "  time_unit : \"1ps\";" \
  "  capacitive_load_unit (1, ff);" \
  "  voltage_unit : \"1V\";" \
  "  current_unit : \"1mA\";" \
  "  leakage_power_unit : \"1pW\";" \
  "  pulling_resistance_unit : \"1kohm\";" \
  "  input_threshold_pct_rise : 50;" \
  "  input_threshold_pct_fall : 50;" \
  "  output_threshold_pct_rise : 50;" \
  "  output_threshold_pct_fall : 50;" \
  "  slew_lower_threshold_pct_rise : 10;" \
  "  slew_lower_threshold_pct_fall : 10;" \
  "  slew_upper_threshold_pct_rise : 90;" \
  "  slew_upper_threshold_pct_fall : 90;" \
  "  slew_derate_from_library : 1;" \
  "  nom_process : [format %.3f [$conditions process]];" \
  "  nom_temperature : [format %.3f [$conditions temperature]];" \
  "  nom_voltage : $voltage;" \
  "  voltage_map (VDD, $voltage);" \
  "  voltage_map (VSS, 0);" \
  "  lu_table_template (constraint) \{" \
  "    variable_1 : constrained_pin_transition;" \
  "    variable_2 : related_pin_transition;" \
  "    index_1 (\"10, 20, 40\");" \
  "    index_2 (\"10, 20, 40\");" \
  "  \}" \
  "  lu_table_template (delay) \{" \
  "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" \
  "    index_1 (\"10, 20, 40\");" \
  "    index_2 (\"1, 5, 20\");" \
  "  \}" \
  "  lu_table_template (insertion) \{" \
  "    variable_1 : input_net_transition;" \
  "    index_1 (\"10, 20, 40\");" \
  "  \}"]
foreach base [lsort [dict keys $buses]] {
  lassign [dict get $buses $base] from to
  lappend lines "  type ($base) \{" "    base_type : array;" "    data_type : bit;" \
    "    bit_width : [expr { abs($from - $to) + 1 }];" "    bit_from : $from;" "    bit_to : $to;" \
    "    downto : [expr { $from >= $to ? "true" : "false" }];" "  \}"
}

set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set cell [list "area : [format %.3f [expr { double([$die dx]) * [$die dy] / $microns / $microns }]];" \
  "is_macro_cell : true;" \
  "pg_pin (VDD) \{" "  voltage_name : VDD;" "  pg_type : primary_power;" "\}" \
  "pg_pin (VSS) \{" "  voltage_name : VSS;" "  pg_type : primary_ground;" "\}"]
set in_bus {}
dict for {base bus} $buses {
  foreach member [lindex $bus 2] {
    dict set in_bus $member $base
  }
}
foreach name [lsort [concat [dict keys $buses] [lmap name [concat $inputs $outputs] {
    expr { [dict exists $in_bus $name] ? [continue] : $name } }]]] {
  if { [dict exists $buses $name] } {
    set members [lindex [dict get $buses $name] 2]
    set direction [expr { [lindex $members 0] in $inputs ? "input" : "output" }]
    set group [list "bus_type : $name;" "direction : $direction;"]
    foreach member $members {
      lappend group {*}[pin_group $member]
    }
    lappend cell "bus ($name) \{" {*}[indent $group 2] "\}"
  } else {
    lappend cell {*}[pin_group $name]
  }
}
lappend lines "  cell ($design) \{" {*}[indent $cell 4] "  \}" "\}"

# Written aside first, so that a failed run leaves no model behind
file mkdir $::env(HANDOFF_WORK)
set partial $::env(HANDOFF_WORK)/[file tail $::env(HANDOFF_LIB)].partial
set out [open $partial w]
puts $out [join $lines \n]
close $out
file rename -force $partial $::env(HANDOFF_LIB)
utl::info FLW 963 "Wrote the $corner model of $design to $::env(HANDOFF_LIB)"
