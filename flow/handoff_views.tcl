# Hand-off netlist, abstract and parasitics of the routed block

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(HANDOFF_DIR)

# Netlist
# Fillers, decaps and taps carry no logic and have no Liberty cell, so they are
# left out; the GDS still holds them.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$design.v

# Abstract
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $out/$design.spef
if { ![file exists $out/$design.spef] || [file size $out/$design.spef] == 0 } {
  utl::error FLW 964 "No parasitics were extracted from $::env(HANDOFF_ODB); is it routed?"
}

utl::info FLW 960 "Wrote $design.v, $design.lef and $design.spef to $out"
