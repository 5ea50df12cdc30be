# ECO on the filled, routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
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

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
