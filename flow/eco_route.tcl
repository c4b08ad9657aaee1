# Routing of the changed top
#
# Routes as route.tcl does, then repairs in the same session what the new routes broke. The top's long nets to clock-gate
# enables and SRAM data pins read up to 25% slower on the extracted wires than on the global routes, so limits are
# repaired again with a margin of 30%, and antenna rounds go on until none is left. A new session could not route again:
# the detailed router cannot read back every wire that it wrote.

source [file dirname [info script]]/route.tcl

# Repair slew and capacitance with the margin that extraction needs
remove_fillers
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/grt_congestion_limits.rpt
detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt -output_maze $::env(RESULTS)/5_2_maze.log -verbose 1

# Repair antennas until none is left
for {set round 1} {$round <= 6} {incr round} {
  set antennas [check_antennas]
  puts "ANTENNA final round $round: $antennas nets over the ratio"
  if {$antennas == 0} { break }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt -output_maze $::env(RESULTS)/5_2_maze.log -verbose 1
}
set antennas [check_antennas -report_file $::env(RESULTS)/5_2_antenna.rpt]

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set markers 0
if {[file exists $::env(RESULTS)/5_2_route_drc.rpt]} {
  set drc [open $::env(RESULTS)/5_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "ROUTE final $markers router markers, $antennas antenna nets"
estimate_parasitics -global_routing
report_corners route_final
report_insertion route_final
report_utilization route_final

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
