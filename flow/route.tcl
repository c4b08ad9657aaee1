# Routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/backend_reports.tcl
source [file dirname [info script]]/decap.tcl
read_db $::env(RESULTS)/4_1_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layers {Metal4 Metal5}

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set top_layer $::env(MAX_LAYER)

# Place a diode on a net beside a point, for the placer to legalise
proc add_diode {net x y name} {
  global block diode
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Protect the nets that cross a hardened block's edge, since an abstract carries no antenna
# areas. Each level puts a diode beside each of its own input pins, for the gates that the
# SoC's wires reach (the partition's for the top's), and the top one beside each gate that
# a partition drives
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} { continue }
  set box [$bterm getBBox]
  add_diode [$bterm getNet] [$box xMin] [$box yMin] "edge_diode_$diodes"
  incr diodes
}
if {$::env(DESIGN) eq "tsc_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tsc_rx"} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} { continue }
        if {[[[$load getInst] getMaster] isBlock]} { continue }
        set location [[$load getInst] getLocation]
        add_diode [$iterm getNet] [lindex $location 0] [lindex $location 1] "edge_diode_$diodes"
        incr diodes
      }
    }
  }
}
puts "ANTENNA $diodes diodes at the level's input pins and by the gates that partitions drive"

# Protect each SRAM input with a diode beside its pin. The SRAM's own wire to the gate takes up to 35% of the ratio (70
# by its LEF's ANTENNAMAXAREACAR), and a route that reaches its driver only on a higher layer leaves that wire and the
# lower routes without the driver's diffusion, which check_antennas does not see. Tie cells drive up to eight SRAM pins
# each, some of them over 500 um away, so their nets get diodes too
set sram_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "SRAM pin [$inst getName]/[[$iterm getMTerm] getName] has no shape" }
    add_diode [$iterm getNet] $x $y "sram_diode_$sram_diodes"
    incr sram_diodes
  }
}
puts "ANTENNA $sram_diodes diodes at SRAM inputs"
global_connect
detailed_placement
check_placement -verbose

# Route signals up to the level's top layer, and clock nets on Metal4 and Metal5 as far
# as their pins allow. Metal2 and Metal3 keep spare tracks for pin access, which
# shortens detailed routing
set_routing_layers -signal Metal2-$top_layer -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
pin_access
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $::env(RESULTS)/grt_congestion.rpt -verbose} message]} {
  write_db $::env(RESULTS)/5_1_grt_failed.odb
  error "global route overflows, see grt_congestion.rpt: $message"
}

# Repair timing on the global routes, and route the changed nets again
estimate_parasitics -global_routing
report_corners grt_before_repair
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
# Give the SRAMs' clock pins 0.10 ns more hold margin, since sign-off's own extraction read their data pins
# 0.07 ns worse than this stage's estimate; a margin of 0.15 ns everywhere cost 45,000 um2 of buffers
set_clock_uncertainty -hold 0.15 [get_pins -of_objects [get_cells -hier -filter "ref_name == $sram"] -filter "name == A_CLK"]
# Give the registers behind the data inputs the same margin: sign-off picks the reference register of the port delays on
# its own extraction, and in run final2 it clocked 0.07 ns before this stage's, which left four input registers of the
# partition 0.026 ns short of hold
set input_clock_pins [input_register_clock_pins {adc_data* adc_sync ref_data* seq_* cfg_* scan_in* paddr* psel penable pwrite pwdata* dma_ready}]
if {[llength $input_clock_pins] > 0} { set_clock_uncertainty -hold 0.15 $input_clock_pins }
# A margin of 0.08 ns on the global routes: with 0.05 ns, a scan path inside the top of run final2 met hold at the fast
# corner by only 0.008 ns in flat timing on sign-off's extraction
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/grt_congestion_repair.rpt

# Repair antennas on the global routes with diodes only. The repair's jumpers move a global route to a higher layer, and
# the detailed router does not keep to them: on the top of run decap2 the global routes passed with 122 jumpers on 79 nets
# and 20 diodes, and 51 nets broke the ratio after detailed routing, against 5 with diodes only (332 diodes). Each round of repair
# after detailed routing costs a detailed route, and at the top one worker of that route's last iterations took 22 to 29
# minutes in release 1.x and over 90 with decap in every site
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -diode_only
global_connect
check_placement -verbose

# Judge the global route before detailed routing
estimate_parasitics -global_routing
report_corners grt
report_insertion grt
write_db $::env(RESULTS)/5_1_grt.odb
set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
puts [format "GRT no overflow, slow setup wns %.3f ns" $setup_wns]
if {$setup_wns < -0.43} {
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
  error "setup wns $setup_wns ns at global route is below -0.43 ns: stopping before detailed routing"
}

# Measure utilization before decap goes in, since the report counts every cell
report_utilization route

# Place decap ahead of detailed routing, so that the router keeps its wires clear of the decap cells' Metal1
place_decap route

# Route in detail, then repair antennas that the routes left, in the sites that decap leaves free
detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt -output_maze $::env(RESULTS)/5_2_maze.log -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "ANTENNA round $round: $violations nets over the ratio"
  if {$violations == 0} { break }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -diode_only
  global_connect
  place_decap "antenna round $round"
  detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt -output_maze $::env(RESULTS)/5_2_maze.log -verbose 1
}
set antennas [check_antennas -report_file $::env(RESULTS)/5_2_antenna.rpt]

# Fill the rest of the rows
place_fill
check_placement -verbose

# Report the routed level
set markers 0
if {[file exists $::env(RESULTS)/5_2_route_drc.rpt]} {
  set drc [open $::env(RESULTS)/5_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "ROUTE $markers router markers, $antennas antenna nets"
estimate_parasitics -global_routing
report_corners route
report_insertion route

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
