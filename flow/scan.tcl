# Scan flop replacement

source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS)/2_1_floorplan.odb
read_constraints

# Replace every flop by its scan twin ahead of the grid, since scan_replace
# fails on IHP once the grid exists; the chains are stitched after placement
set_dft_config -clock_mixing no_mix
report_dft_config
scan_replace

# Count the flops left without a scan twin
set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} { incr flops }
  if {[string match sg13g2_sdf* $master]} { incr scan_flops }
}
puts "SCAN $scan_flops scan flops, $flops plain flops left"
if {$flops > 0} { error "$flops flops have no scan twin" }

write_db $::env(RESULTS)/2_2_scan.odb
