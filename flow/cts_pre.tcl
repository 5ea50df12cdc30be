# Clock tree set-up

# Clock wires are estimated on M5, where the tree is routed. The platform's
# figure (51 ohm/um) is more than twice M5's and overbuilds the tree.
set_wire_rc -clock -layer M5

# Macro clock pins come off the clock net before the tree is built. The tree
# builder would otherwise put all 14 macros on a macro tree of its own with an
# offset of its choosing; they get their own early branch after the tree.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    utl::error FLW 941 "Macro [$inst getName] has no connected clk pin"
  }
  $pin disconnect
}
