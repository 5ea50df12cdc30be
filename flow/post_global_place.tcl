# After global placement: scan chains by placement, then supplies

set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if { [file exists $scan_stitch] && [file size $scan_stitch] > 0 } {
  source $scan_stitch
}

# Buffers from timing-driven placement come without supply connections.
global_connect
