# Hand-off SDC of one mode at one corner, with the port delays as numbers
#
# The project's SDCs count each port delay from a register clock pin near the
# mean arrival (at_mean_arrival, from the sign-off installation). A parent has
# neither that file nor, around the model, the pin, so the pin's clock
# arrival at this corner goes into every delay: the late arrival into -max and
# the early one into -min, as OpenSTA takes it. A fresh sta session then reads
# the result with the hand-off netlist and SPEF and must find the same port
# delays.

proc fail { message } {
  puts "FAIL hand-off SDC: $message"
  exit 1
}

set corner $::env(HANDOFF_CORNER)
set root $::env(HANDOFF_ROOT)
set sdc $::env(HANDOFF_SDC)
set written $::env(HANDOFF_SDC_OUT)
set figures_file $::env(HANDOFF_WORK)/[file rootname [file tail $written]].port_delays
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# Port delays: arrival at an input, required time at an output
proc port_delays {} {
  sta::find_requireds
  set delays {}
  set pins [[sta::top_instance] pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    set kind [expr { [sta::pin_direction $pin] eq "input" ? "arrival" : "required" }]
    set vertex [lindex [$pin vertices] 0]
    if { $vertex eq "" } {
      continue
    }
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while { [$paths has_next] } {
          set path [$paths next]
          if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge] } {
            continue
          }
          set value [sta::time_sta_ui [$path $kind]]
          if { abs($value) < 1e9 } {
            dict lappend delays [list [get_full_name $pin] $rf $side $clock $edge] $value
          }
        }
        $paths finish
      }
    }
  }
  $pins finish
  return $delays
}

# Read-back session
if { [info exists ::env(HANDOFF_SDC_STEP)] && $::env(HANDOFF_SDC_STEP) eq "read" } {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $written
  set file [open $figures_file]
  set expected [read $file]
  close $file
  set found [port_delays]
  set differ {}
  dict for {key values} $expected {
    if { ![dict exists $found $key] } {
      lappend differ "[join $key] missing"
      continue
    }
    foreach value [lsort -real $values] read_back [lsort -real [dict get $found $key]] {
      if { $read_back eq "" || abs($value - $read_back) > 0.01 } {
        lappend differ "[join $key] $value read back as $read_back"
      }
    }
  }
  foreach key [dict keys $found] {
    if { ![dict exists $expected $key] } {
      lappend differ "[join $key] not in the project's constraints"
    }
  }
  if { [llength $differ] } {
    fail "[llength $differ] port delays of [file tail $written] differ:\n  [join [lrange $differ 0 9] "\n  "]"
  }
  puts "PASS hand-off SDC: [file tail $written] gives the [dict size $expected] port delays of [file tail $sdc]"
  exit 0
}

# Block as sign-off reads it
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set file [open $figures_file w]
puts -nonewline $file [port_delays]
close $file

# Reference pins resolved
set raw $::env(HANDOFF_WORK)/[file tail $written].raw
write_sdc -no_timestamp $raw
set file [open $raw]
set lines [split [string trimright [read $file] \n] \n]
close $file
set project [string length "$root/"]
set header [list "# omolon_l1i [file rootname [file tail $sdc]] mode at the $corner corner, from\
  [string range $::env(HANDOFF_ODB) $project end] and [string range $sdc $project end]" \
  "# Written by flow/handoff_sdc.tcl, in ps and fF. Port delays count from the clock edge at the port."]
# write_sdc lists the derates of library cells in no fixed order, so each run
# of them is sorted to keep the file the same from build to build.
set body {}
set derates {}
set resolved 0
foreach line [lrange $lines [lsearch $lines current_design*] end] {
  if { [regexp {^set_timing_derate .*\[get_lib_cells } $line] } {
    lappend derates $line
    continue
  }
  lappend body {*}[lsort $derates]
  set derates {}
  if { [regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
        -> command direction delay before pin_name after] } {
    if { ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $before -> clock] || [regexp {\-clock_fall} $before]
         || ![regexp {\-(max|min)\M} $before -> side] } {
      fail "$line: one clock, its rising edge and -max or -min expected"
    }
    set arrival ""
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp "^\\S+ \\S+ \\^(?:min|max) $clock \\^ \\(clock prop\\)" [$path tag]] } {
        set arrival [sta::time_sta_ui [expr { [$path arrival] - [[sta::find_clock $clock] time rise] }]]
      }
    }
    $paths finish
    if { $arrival eq "" } {
      fail "no $side arrival of $clock at $pin_name"
    }
    set sign [expr { $direction eq "input" ? 1 : -1 }]
    set line "$command [format %.4f [expr { $delay + $sign * $arrival }]] $before $after"
    incr resolved
  }
  lappend body $line
}
lappend body {*}[lsort $derates]
if { !$resolved } {
  fail "$sdc gives no port delay from a reference pin"
}
set file [open $written w]
puts $file [join [concat $header $body] \n]
close $file
puts "hand-off SDC: $resolved port delays resolved at $corner in $written"

# Fresh session, without the sign-off installation
set log $::env(HANDOFF_WORK)/[file rootname [file tail $written]].read_back.log
set ::env(HANDOFF_SDC_STEP) read
if { [catch { exec sta -no_init -no_splash -exit -threads 4 [info script] >& $log }] } {
  puts [exec tail -12 $log]
  fail "the read-back session failed, $log"
}
puts [exec tail -1 $log]
