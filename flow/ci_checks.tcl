# Constraints, macros and supplies of the globally placed database (FLOW_ODB,
# FLOW_SDC), one line a check

set failures 0

proc report_check { name passed detail } {
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

foreach variable {FLOW_ODB FLOW_SDC} {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    puts "FAIL inputs: $variable cannot be read"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Constraints
# The project's SDC is read again on the placed netlist, since the flow's own
# copy has already dropped whatever matched nothing. Every STA warning counts.
sta::redirect_string_begin
set read_error [catch { read_sdc $::env(FLOW_SDC) } message]
set sdc_messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $sdc_messages]
if { $read_error } {
  lappend warnings $message
}
report_check sdc [expr { $warnings eq "" }] [expr { $warnings eq "" ?
  "$::env(FLOW_SDC) read without warnings" : "[llength $warnings]: [join [lrange $warnings 0 9] { | }]" }]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_messages [string trim [sta::redirect_string_end]]
report_check constrained [expr { $setup_messages eq "" }] [expr { $setup_messages eq "" ?
  "no unconstrained endpoint, unclocked register, loop or bad generated clock" :
  [join [lrange [split $setup_messages "\n"] 0 9] { | }] }]

# Macros
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
    [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "[$inst getName] leaves the core"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    lappend problems "[$inst getName] is [$inst getOrient]"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report_check macros [expr { $problems eq "" && [llength $macros] > 0 }] [expr { $problems eq "" ?
  "[llength $macros] macros fixed, R0 or MY, inside the core, apart" : [join $problems "; "] }]

# Supplies
# Every supply pin on VDD or VSS, and each net's grid connected from its top
# straps to every fixed instance (macros and taps). Cells that are not yet
# legalized miss the rails, so they are left to sign-off.
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $wanted } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_check supply_pins [expr { $problems eq "" }] [expr { $problems eq "" ?
  "every supply pin on VDD or VSS" : "[llength $problems] unconnected, first [lrange $problems 0 4]" }]

foreach net_name {VDD VSS} {
  sta::redirect_string_begin
  set grid_error [catch { check_power_grid -net $net_name -floorplanning -error_file $::env(LOG_DIR)/ci_$net_name.rpt } message]
  set grid_messages [sta::redirect_string_end]
  report_check grid_$net_name [expr { !$grid_error }] [expr { !$grid_error ?
    "connected from the top straps to every macro and tap" : $message }]
}

if { $failures > 0 } {
  puts "ci_checks: $failures checks failed"
  exit 1
}
puts "ci_checks: all checks passed"
