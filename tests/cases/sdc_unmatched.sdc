# Bad input for flow/ci_checks.tcl: the flow's constraints plus one that matches nothing.
source [file join [file dirname [info script]] .. .. constraints flow.sdc]
set_false_path -hold -from [get_ports fetch_request_addr*]
