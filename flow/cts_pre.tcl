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

# Tree builder options
# The builder's dummy loads (1,028 buffers and inverters without a load in
# route-5, 124.5 um2, 0.53 mW at the workload) evened out its leaf clusters.
# The leaf balance in flow/cts_post.tcl evens the leaves again after it, and
# without them the registers spread over 31 ps against 32 ps after that step,
# with the macro lead at 72.0 ps against 74.6 ps (cts-4), so they are left out.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $::env(CTS_BUF_LIST)]
