# Partition views for the top level

source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS)/3_2_detail_place.odb

# Leave the input drivers out of the views, since write_timing_model would count
# the clock port's driver into every arc
set ::writing_views 1
read_constraints
estimate_parasitics -placement

# Write the timing view of one corner in a session of its own, since with
# several corners loaded every view gets the slow clock-to-output
set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(RESULTS)/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$::env(DESIGN).lef
}
