# Bad input for scripts/check_floorplan.tcl: a flow setting that lets signals route on M9.
export MAX_ROUTING_LAYER = M9
