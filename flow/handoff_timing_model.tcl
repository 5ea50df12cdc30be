# Liberty model of the routed block at one corner
#
# Only that corner's libraries are loaded. With both corners in one session,
# the fast model gets the slow corner's clock-to-output, which hides hold
# misses at the top.

set corner $::env(HANDOFF_CORNER)
set libraries_variable [string toupper $corner]_LIB_FILES
if { ![info exists ::env($libraries_variable)] || [llength $::env($libraries_variable)] == 0 } {
  utl::error FLW 961 "No libraries for corner $corner: $libraries_variable is empty"
}
foreach library $::env($libraries_variable) {
  read_liberty $library
}

read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

# Constraints without input drivers
# write_timing_model counts the clock port's driving cell into every arc, so
# the model is written from a copy of the functional SDC without
# set_driving_cell.
set sdc_in [open $::env(HANDOFF_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
set command {}
foreach line [split [string trimright $sdc_text \n] \n] {
  append command $line \n
  if { ![info complete $command] } {
    continue
  }
  if { [regexp {^\s*set_driving_cell\M} $command] } {
    incr dropped
  } else {
    append kept $command
  }
  set command {}
}
file mkdir $::env(HANDOFF_WORK)
set model_sdc $::env(HANDOFF_WORK)/[file rootname [file tail $::env(HANDOFF_SDC)]]_model.sdc
set sdc_out [open $model_sdc w]
puts -nonewline $sdc_out $kept
close $sdc_out
utl::info FLW 962 "Dropped $dropped set_driving_cell commands into $model_sdc"

set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
utl::info FLW 963 "Wrote the $corner model of $design to $::env(HANDOFF_LIB)"
