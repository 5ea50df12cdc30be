# A fill-entry tag bit wired from its neighbour's flop: the final netlist's
# register for bit 24 of entry 1 is renamed as bit 25's.
s/\\u_miss\.g_entry\[1\]\.line_q\[24\]\$/\\u_miss.g_entry[1].line_q[25]$/
