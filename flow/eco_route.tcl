# Routing of a changed level
#
# Routes as route.tcl does, then repairs in the same session what the new routes broke. The top's long nets to clock-gate
# enables, SRAM data pins and the broadcast read up to 25% slower on the extracted wires than on the global routes, and in
# run final3 an SRAM output of the partition ended 0.45 fF over its 64 fF limit after the second routing, so both levels
# are checked on the extracted routes and repaired where needed. A new session could not route again: the detailed router
# cannot read back every wire that it wrote (DRT-1010).

source [file dirname [info script]]/route.tcl

# Repair in this session the limits that the new routes broke: a strong buffer by the driver of each net, then route the
# changed nets and their antennas. The plain fill comes out for the buffers, and decap stays in place. The
# limits are checked in a session of its own, since extraction drops the router's patch wires, and the buffers are made in
# the database, since the resizer refuses to edit once extracted parasitics are read (EST-0104)
proc check_limits {} {
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) [file join $::flow_dir limits_check.tcl] \
    > $::env(RESULTS)/limits.log 2>@1
  puts [exec grep {^LIMITS\|^OPENS} $::env(RESULTS)/limits.log]
  return [read_names $::env(RESULTS)/limits.txt]
}

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $names ""]
}

set flow_dir [file dirname [file normalize [info script]]]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set added 0
for {set round 1} {$round <= 4} {incr round} {
  set nets [check_limits]
  set opens [read_names $::env(RESULTS)/opens.txt]
  puts "LIMITS round $round: [llength $nets] nets to repair, [llength $opens] to route again"
  if {([llength $nets] == 0 && [llength $opens] == 0) || $round == 4} { break }
  remove_fill
  global_route -start_incremental

  # Route again each net whose extraction is open
  foreach name $opens {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of the open extraction not found" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "OPENS $name: routed again"
  }
  foreach name $nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "net $name over a limit has no driver" }
    set buffer [odb::dbInst_create $block $buffer_master limit_route_$added]
    set output [odb::dbNet_create $block limit_route_net_$added]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} { $iterm connect $output }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    # Place it at the driving pin, since an SRAM's origin can lie far from its output pins
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "LIMITS $name: driver [[[$driver getInst] getMaster] getName] buffered"
    incr added
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(RESULTS)/grt_congestion_limits.rpt
  place_decap "limits round $round"
  detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt -output_maze $::env(RESULTS)/5_2_maze.log -verbose 1
  for {set pass 1} {$pass <= 4} {incr pass} {
    set antennas [check_antennas]
    puts "ANTENNA limits round $round pass $pass: $antennas nets over the ratio"
    if {$antennas == 0} { break }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -diode_only
    global_connect
    place_decap "limits round $round pass $pass"
    detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt -output_maze $::env(RESULTS)/5_2_maze.log -verbose 1
  }
  place_fill
  write_db $::env(RESULTS)/6_final.odb
}
if {[llength $nets] > 0} { puts "LIMITS [llength $nets] nets still over a limit after three repairs" }
if {[llength $opens] > 0} { puts "OPENS [llength $opens] nets still open in extraction after three routings" }
set antennas [check_antennas -report_file $::env(RESULTS)/5_2_antenna.rpt]

# Connect the supply pins of the dont_touch cells (spares and the metal revision's tie cells), which global_connect
# passes over
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched { $inst setDoNotTouch 1 }
puts "SUPPLY [llength $untouched] dont_touch cells joined to the supply nets"
check_placement -verbose

set markers 0
if {[file exists $::env(RESULTS)/5_2_route_drc.rpt]} {
  set drc [open $::env(RESULTS)/5_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "ROUTE final $markers router markers, $antennas antenna nets"
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
