# Detailed routing set-up

# A full pass takes 30 to 45 minutes on this block, so the router stops after
# six passes and one antenna round; what is left stands in the DRC report.
set ::env(DETAILED_ROUTE_END_ITERATION) 6
set ::env(MAX_REPAIR_ANTENNAS_ITER_DRT) 1
