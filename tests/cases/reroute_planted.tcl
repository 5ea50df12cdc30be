# Planted reroute case: the wires of four nets of one scan flop come out of a
# copy of the routed block, the SE net among them (DRT-1231 stopped the ECO
# reroute on this pin in route-4).

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set flop {u_fetch_queue.g_entry\[9\].block_q\[92\]$_DFF_P_}
set inst [$block findInst $flop]
if { $inst eq "NULL" } {
  puts "FAIL case: no instance $flop"
  exit 1
}
foreach pin_name {SE D QN CLK} {
  set net [[$inst findITerm $pin_name] getNet]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    puts "FAIL case: [$net getName] at $pin_name has no wire to take out"
    exit 1
  }
  odb::dbWire_destroy $wire
  puts "wire taken out: [$net getName] at $flop/$pin_name, [llength [$net getITerms]] pins"
}
write_db $::env(CASE_OUT)
