# The hand-off abstract with clk (west edge) and fetch_req_valid (north edge)
# swapped, so that each pin stands on the other's edge; apply like
# abstract_no_supply_pins.sed.
s/^\(  PIN\|  END\) clk$/\1 swapped_pin/
s/^\(  PIN\|  END\) fetch_req_valid$/\1 clk/
s/^\(  PIN\|  END\) swapped_pin$/\1 fetch_req_valid/
