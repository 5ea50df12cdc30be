# Hand-off Liberty models of omolon_l1i against the routed block's own port timing

set design omolon_l1i
set script [file normalize [info script]]

proc give_up { detail } {
  puts "FAIL inputs: $detail"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    give_up "$name is not set"
  }
  return $::env($name)
}

proc readable { name } {
  set path [setting $name]
  if { ![file readable $path] } {
    give_up "$name ($path) cannot be read"
  }
  return $path
}

# Port classes
# fetch_flush belongs to the fetch request interface. OpenSTA lists the
# model's VDD and VSS pg_pins among its ports, so they are left out on both
# sides.
proc port_class { port } {
  set name [regsub {\[.*$} $port ""]
  switch -regexp -- $name {
    {^(fetch_req_|fetch_flush$)} { return fetch_req }
    {^fetch_rsp_} { return fetch_rsp }
    {^miss_} { return miss }
    {^refill_} { return refill }
    {^snoop_} { return snoop }
    {^axi_} { return axi }
    {^(clk|cfg_clk|rst_n|cfg_rst_n)$} { return control }
    {^scan_} { return scan }
    {^(VDD|VSS)$} { return supply }
  }
  return ""
}

proc read_corner_libraries { corner } {
  set variable [string toupper $corner]_LIB_FILES
  foreach library [setting $variable] {
    if { [catch { read_liberty $library } message] } {
      give_up "$variable: $library cannot be read: $message"
    }
  }
}

proc read_constraints { sdc } {
  set ::clock_tree_built 1
  if { [catch { read_sdc $sdc } message] } {
    give_up "$sdc: $message"
  }
}

# Figures at the ports
# An input's setup figure is how long before the next edge of its clock it
# must arrive at the port, and its hold figure how long after the edge it must
# hold still. Both come from the required times at the port, which take the
# worst register behind it. An output's figure is its arrival after the
# launching edge at the clock port. Both sides read the same SDC, so the
# ports' driving cells and loads are part of every figure.
proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

proc port_paths { pin rf side } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $rf $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge] } {
      $paths finish
      give_up "[get_full_name $pin]: path tag not understood: [$path tag]"
    }
    lappend found [list $clock [expr { $edge eq "^" ? "rise" : "fall" }] [ps [$path arrival]] \
      [$path required] [ps [$path slack]]]
  }
  $paths finish
  return $found
}

proc measure_ports { file_name output_side } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  sta::find_requireds
  set out [open $file_name w]
  set pins [[sta::top_instance] pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    set port [get_full_name $pin]
    set direction [sta::pin_direction $pin]
    if { $port in $clock_ports || [port_class $port] eq "supply" } {
      continue
    }
    puts $out [join [list port $port $direction] \t]
    set sides [expr { $direction eq "input" ? {max min} : [list $output_side] }]
    foreach rf {rise fall} {
      foreach side $sides {
        set worst {}
        foreach path [port_paths $pin $rf $side] {
          lassign $path clock edge arrival required slack
          if { abs($slack) > 1e9 } {
            continue
          }

          # An input whose paths reach no timing check keeps a required time
          # of exactly zero, so such an input must show a path end to count.
          if { $direction eq "input" && $required == 0.0
               && ![llength [find_timing_paths -${rf}_from $pin -path_delay $side]] } {
            continue
          }
          set required [ps $required]
          if { $direction eq "output" } {
            set kind clock_to_output_$side
            set value [expr { $arrival - [ps [[sta::find_clock $clock] time $edge]] }]
          } elseif { $side eq "max" } {
            set kind setup
            set value [expr { [get_property [get_clocks $clock] period] - $required }]
          } else {
            set kind hold
            set value $required
          }

          # Most demanding tag of each clock
          set key [list $kind $clock]
          set sign [expr { $kind eq "clock_to_output_min" ? -1 : 1 }]
          if { ![dict exists $worst $key] || $sign * $value > $sign * [lindex [dict get $worst $key] 0] } {
            dict set worst $key [list $value $slack]
          }
        }
        dict for {key figure} $worst {
          lassign $key kind clock
          lassign $figure value slack
          puts $out [join [list $kind $port $rf $clock [format %.3f $value] [format %.3f $slack]] \t]
        }
      }
    }
  }
  $pins finish
  close $out
}

# Clock insertion
# The mean register clock-pin arrival is the one the SDC's port delays refer
# to (at_mean_arrival); macros and clock gates are no sinks there.
proc measure_insertion { file_name } {
  set out [open $file_name a]
  foreach clock {clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if { [dict size $pins] == 0 } {
      give_up "no register clock pin arrival for $clock"
    }
    set times {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        lappend times [ps $seconds]
      }
    }
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    puts $out [join [list insertion $clock [format %.3f $mean] [format %.3f [tcl::mathfunc::min {*}$times]] \
      [format %.3f [tcl::mathfunc::max {*}$times]] [llength $times]] \t]
  }
  close $out
}

proc output_side { corner } {
  return [expr { $corner eq "slow" ? "max" : "min" }]
}

# Block session
proc block_step { corner work } {
  set odb [readable TIMING_MODEL_ODB]
  set spef [readable TIMING_MODEL_[string toupper $corner]_SPEF]
  set sdc [readable TIMING_MODEL_SDC]
  read_corner_libraries $corner
  read_db $odb
  if { [catch { read_spef $spef } message] } {
    give_up "$spef: $message"
  }
  read_constraints $sdc
  set figures $work/block_$corner.tsv
  measure_ports $figures [output_side $corner]
  measure_insertion $figures
  puts "block figures at $corner in $figures"
}

# Model session
# The parent holds one instance of the model, with the block's ports.
proc model_step { corner work } {
  set model [readable TIMING_MODEL_[string toupper $corner]_LIB]
  set sdc [readable TIMING_MODEL_SDC]
  read_corner_libraries $corner
  if { [catch { read_liberty $model } message] } {
    give_up "$model cannot be read: $message"
  }
  set cell [sta::find_liberty_cell $::design]
  if { $cell eq "NULL" || $cell eq "" } {
    give_up "$model holds no cell $::design"
  }
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    set name [get_name $port]
    if { [port_class $name] ne "supply" } {
      lappend ports [list $name [$port bus_name] [sta::liberty_port_direction $port]]
    }
  }
  $iterator finish
  set parent ${::design}_parent
  set verilog "module $parent ([join [lmap port $ports { lindex $port 0 }] {, }]);\n"
  foreach port $ports {
    lassign $port name bus direction
    regexp {(\[\d+:\d+\])$} $bus -> range
    append verilog "  $direction [expr { [info exists range] ? "$range " : "" }]$name;\n"
    unset -nocomplain range
  }
  set connections [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }]
  append verilog "  $::design block ([join $connections {, }]);\nendmodule\n"
  set netlist $work/parent_$corner.v
  set file [open $netlist w]
  puts -nonewline $file $verilog
  close $file
  read_verilog $netlist
  link_design $parent
  read_constraints $sdc

  # The model stands for the block's own timing, its derates included, so the
  # parent's derates are kept off its arcs.
  foreach type {-cell_delay -cell_check} {
    set_timing_derate $type -early 1.0 [get_lib_cells */$::design]
    set_timing_derate $type -late 1.0 [get_lib_cells */$::design]
  }

  set figures $work/model_$corner.tsv
  measure_ports $figures [output_side $corner]
  puts "model figures at $corner in $figures"
}

# Comparison
proc read_figures { file_name } {
  if { ![file readable $file_name] } {
    give_up "$file_name was not written"
  }
  set figures {}
  set ports {}
  set insertion {}
  set file [open $file_name]
  while { [gets $file line] >= 0 } {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      port {
        dict set ports [lindex $fields 1] [lindex $fields 2]
      }
      insertion {
        dict set insertion [lindex $fields 1] [lrange $fields 2 end]
      }
      setup - hold - clock_to_output_max - clock_to_output_min {
        lassign $fields kind port rf clock value slack
        set key [list $kind $port $rf $clock]
        if { [dict exists $figures $key] } {
          close $file
          give_up "$file_name: $key appears twice"
        }
        dict set figures $key [list $value $slack]
      }
      default {
        close $file
        give_up "$file_name: line not understood: $line"
      }
    }
  }
  close $file
  if { ![dict size $ports] } {
    give_up "$file_name holds no port"
  }
  return [list $ports $figures $insertion]
}

proc row_class { port } {
  set class [port_class $port]
  return [expr { $class eq "" ? "unclassified" : $class }]
}

# One row a figure: corner, class, figure, port, transition, clock, block, model,
# difference, limit and verdict
proc compare_corner { corner work } {
  lassign [read_figures $work/block_$corner.tsv] block_ports block insertion
  lassign [read_figures $work/model_$corner.tsv] model_ports model
  set rows {}
  foreach port [lsort -unique [concat [dict keys $block_ports] [dict keys $model_ports]]] {
    if { ![dict exists $block_ports $port] || ![dict exists $model_ports $port] } {
      set side [expr { [dict exists $block_ports $port] ? "model" : "block" }]
      lappend rows [list $corner [row_class $port] port $port - - - - - - "missing in the $side"]
    } elseif { [port_class $port] eq "" } {
      lappend rows [list $corner unclassified port $port - - - - - - "no interface"]
    }
  }
  foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
    lassign $key kind port rf clock
    if { ![dict exists $model $key] || ![dict exists $block $key] } {
      set side [expr { [dict exists $block $key] ? "model" : "block" }]
      lappend rows [list $corner [row_class $port] $kind $port $rf $clock - - - - "missing in the $side"]
      continue
    }
    set block_value [lindex [dict get $block $key] 0]
    set model_value [lindex [dict get $model $key] 0]
    set difference [expr { $model_value - $block_value }]
    set limit [expr { max(2.0, 0.02 * abs($block_value)) }]
    set verdict [expr { abs($difference) <= $limit ? "pass" : "fail" }]
    lappend rows [list $corner [row_class $port] $kind $port $rf $clock \
      $block_value $model_value $difference $limit $verdict]
  }
  set timed [lsort -unique [lmap row $rows { lindex $row 3 }]]
  set untimed [lmap port [dict keys $block_ports] { expr { $port in $timed ? [continue] : $port } }]
  return [list $rows $insertion $untimed]
}

proc worst_row { rows } {
  set worst {}
  set worst_excess {}
  foreach row $rows {
    if { [lindex $row 10] ni {pass fail} } {
      continue
    }
    set excess [expr { abs([lindex $row 8]) - [lindex $row 9] }]
    if { $worst eq "" || $excess > $worst_excess } {
      set worst $row
      set worst_excess $excess
    }
  }
  return $worst
}

proc some { names } {
  set shown [join [lrange $names 0 5] {, }]
  if { [llength $names] > 6 } {
    append shown " and [expr { [llength $names] - 6 }] more"
  }
  return $shown
}

# Sessions
proc run_session { program step corner work } {
  set log $work/${step}_$corner.log
  set threads 2
  if { [info exists ::env(TIMING_MODEL_THREADS)] } {
    set threads $::env(TIMING_MODEL_THREADS)
  }
  set ::env(TIMING_MODEL_STEP) $step
  set ::env(TIMING_MODEL_CORNER) $corner
  set started [clock seconds]
  if { [catch { exec $program -no_init -no_splash -exit -threads $threads $::script >& $log }] } {
    puts "FAIL inputs: the $step session at $corner failed, $log ends:"
    catch { puts [exec tail -5 $log] }
    exit 1
  }
  puts "$step session at $corner: [expr { [clock seconds] - $started }] s, $log"
}

proc check { work } {
  set corners {slow fast}
  if { [info exists ::env(TIMING_MODEL_CORNERS)] } {
    set corners $::env(TIMING_MODEL_CORNERS)
  }
  foreach corner $corners {
    if { $corner ni {slow fast} } {
      give_up "corner $corner is neither slow nor fast"
    }
  }
  set sta [auto_execok sta]
  if { $sta eq "" } {
    give_up "sta is not on the PATH"
  }

  # One corner a session, the block and the model apart
  foreach corner $corners {
    file delete {*}[glob -nocomplain $work/*_$corner.tsv $work/*_$corner.log $work/*_$corner.v]
    run_session [info nameofexecutable] block $corner $work
    run_session $sta model $corner $work
  }

  set rows {}
  foreach corner $corners {
    lassign [compare_corner $corner $work] corner_rows insertion untimed
    lappend rows {*}$corner_rows
    dict for {clock figures} $insertion {
      lassign $figures mean low high count
      puts [format "FIGURE %s %s insertion: mean %.1f ps, %.1f to %.1f ps over %d register clock pins" \
        $corner $clock $mean $low $high $count]
    }
    if { [llength $untimed] } {
      puts "$corner: [llength $untimed] ports without a timed path in block and model: [some $untimed]"
    }
  }
  set file [open $work/comparison.tsv w]
  puts $file [join {corner class figure port transition clock block model difference limit verdict} \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file

  # Worst difference by interface
  puts ""
  puts [format "%-10s %-6s %-20s %6s %5s  %-26s %8s %8s %8s %6s" \
    class corner figure count miss "worst port" block model diff limit]
  set failed_classes {}
  foreach class {fetch_req fetch_rsp miss refill snoop axi control scan unclassified} {
    set class_rows [lsearch -all -inline -index 1 $rows $class]
    if { ![llength $class_rows] } {
      continue
    }
    foreach corner $corners {
      foreach kind {port setup hold clock_to_output_max clock_to_output_min} {
        set group {}
        foreach row $class_rows {
          if { [lindex $row 0] eq $corner && [lindex $row 2] eq $kind } {
            lappend group $row
          }
        }
        if { ![llength $group] } {
          continue
        }
        set misses [llength [lsearch -all -index 10 -not $group pass]]
        set worst [worst_row $group]
        if { $worst ne "" } {
          lassign $worst - - - port rf - block_value model_value difference limit
          puts [format "%-10s %-6s %-20s %6d %5d  %-26s %8.1f %8.1f %+8.1f %6.1f" $class $corner $kind \
            [llength $group] $misses "$port $rf" $block_value $model_value $difference $limit]
        } else {
          puts [format "%-10s %-6s %-20s %6d %5d" $class $corner $kind [llength $group] $misses]
        }
        set unmeasured [lsearch -all -inline -index 10 -not -regexp $group {^(pass|fail)$}]
        if { [llength $unmeasured] } {
          puts "  [some [lmap row $unmeasured { join [lmap index {3 4 10} { lindex $row $index }] }]]"
        }
      }
    }
    set misses [llength [lsearch -all -index 10 -not $class_rows pass]]
    if { $misses } {
      lappend failed_classes $class
      puts "FAIL $class: $misses of [llength $class_rows] figures outside 2 ps or 2%, or missing"
    } else {
      puts "PASS $class: [llength $class_rows] figures within 2 ps or 2%"
    }
  }
  puts "every figure: $work/comparison.tsv"
  if { [llength $failed_classes] } {
    puts "FAIL timing model at [join $corners {, }]: [join $failed_classes {, }]"
    exit 1
  }
  puts "PASS timing model at [join $corners {, }]"
}

set work [setting TIMING_MODEL_WORK]
file mkdir $work
if { ![info exists ::env(TIMING_MODEL_STEP)] } {
  check $work
} elseif { $::env(TIMING_MODEL_STEP) eq "block" } {
  block_step [setting TIMING_MODEL_CORNER] $work
} elseif { $::env(TIMING_MODEL_STEP) eq "model" } {
  model_step [setting TIMING_MODEL_CORNER] $work
} else {
  give_up "TIMING_MODEL_STEP $::env(TIMING_MODEL_STEP) is neither block nor model"
}
