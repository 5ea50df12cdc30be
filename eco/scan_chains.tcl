# Scan chains of the ECO's routed database, for the shift simulation and the
# hand-off

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb eco_start.sdc
set block [ord::get_db_block]

# The pin on a flop's QN net that leads on along the chain: an SI pin, the
# input of a buffer towards one, or the scan_out port
proc chain_link { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
      return [list pin $iterm]
    }
    if { [string match BUF* $master] || [string match HB* $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" && [chain_link $output] ne "" } {
        return [list pin $iterm]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out*} [$bterm getName]] } {
      return [list port $bterm]
    }
  }
  return ""
}

# Chain file for the shift simulation
# Each chain is walked from its scan_in port along SI pins, through the
# buffers between flops, to its scan_out port. The clocks are release 1.0's.
set chain_clocks [dict create]
set stream [open $::env(ECO_BASE_CHAINS)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^chain ([0-9]+) (\S+) [0-9]+$} $line -> chain clock] } {
    dict set chain_clocks $chain $clock
  }
}
close $stream
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Written by eco/scan_chains.tcl: [$block getName] scan chains after the ECO, each from scan_in to scan_out"
set total [llength [$block getInsts]]
set chained 0
for { set chain 0 } { $chain < 8 } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while { [llength $order] <= $total } {
    set link [chain_link $net]
    if { $link eq "" } {
      utl::error FLW 984 "ECO: chain $chain breaks after [llength $order] flops"
    }
    lassign $link kind object
    if { $kind eq "port" } {
      if { [$object getName] ne "scan_out\[$chain\]" } {
        utl::error FLW 983 "ECO: chain $chain ends at [$object getName]"
      }
      break
    }
    # Through buffers to the SI pin, or to the port
    while { $kind eq "pin" && [[$object getMTerm] getName] ne "SI" } {
      lassign [chain_link [[[$object getInst] findITerm Y] getNet]] kind object
    }
    if { $kind eq "port" } {
      if { [$object getName] ne "scan_out\[$chain\]" } {
        utl::error FLW 983 "ECO: chain $chain ends at [$object getName]"
      }
      break
    }
    set flop [$object getInst]
    lappend order [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  puts $chain_file "chain $chain [dict get $chain_clocks $chain] [llength $order]"
  foreach name $order {
    puts $chain_file $name
  }
  puts "chain $chain: [llength $order] flops"
  incr chained [llength $order]
}
close $chain_file

# Every scan flop is on a chain.
set flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr flops
  }
}
if { $flops != $chained } {
  utl::error FLW 982 "ECO: $chained of $flops scan flops are on the chains"
}
puts "every one of $flops scan flops is on a chain"

