# Detailed placement

source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS)/3_1_global_place.odb
read_constraints

# Legalise, then improve wire length by flipping cells
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Report timing of the legal placement
estimate_parasitics -placement
report_slack dpl
report_utilization dpl

write_db $::env(RESULTS)/3_2_detail_place.odb
write_def $::env(RESULTS)/3_2_detail_place.def
