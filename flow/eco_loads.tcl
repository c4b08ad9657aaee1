# Partition output loads on the routed top
#
# The partition is signed off with the output loads of its constraints (constraints/tsc_rx.loads.sdc), and flat timing
# fails when an instance's routed pin load lies outside that range. This stage measures every partition output on the
# extracted routes of the routed top (flow/loads_measure.tcl, a session of its own) and, for each pin over LOADS_SHARE of
# its -max load, puts a buffer halfway along the net, so that the partition drives about half the wire, with a diode
# beside the buffer's input, which the partition drives as it does every gate outside it. For each pin under
# LOADS_MIN_SHARE of its -min load it puts diodes beside the pin until the load reaches that share. Only the changed nets are
# routed: every other net's wires are held and put back where the router wrote the same shapes, as in release 1.1's
# change on the routed top (run record Release 1.1). The stage ends by measuring again, and fails on a pin over its
# -max load. Reads RESULTS/eco/6_final.odb and writes RESULTS/6_final.odb and .def.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/decap.tcl
set flow_dir [file dirname [file normalize [info script]]]

# Measure every partition output, and return the pins over share of their -max load and under min_share of their -min
proc measure {db tag share min_share} {
  global flow_dir
  exec env LOADS_DB=$db LOADS_SHARE=$share LOADS_MIN_SHARE=$min_share openroad -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) [file join $flow_dir loads_measure.tcl] > $::env(RESULTS)/loads_$tag.log 2>@1
  puts [exec grep {^LOADS} $::env(RESULTS)/loads_$tag.log]
  file copy -force $::env(RESULTS)/loads.txt $::env(RESULTS)/loads_$tag.txt
  set result {}
  foreach name {loads_over.txt loads_under.txt} {
    set stream [open $::env(RESULTS)/$name]
    lappend result [lsearch -all -inline -not -exact [split [string trim [read $stream]] \n] ""]
    close $stream
  }
  return $result
}

lassign [measure $::env(RESULTS)/eco/6_final.odb before $::env(LOADS_SHARE) $::env(LOADS_MIN_SHARE)] over under
read_db $::env(RESULTS)/eco/6_final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

if {[llength $over] == 0 && [llength $under] == 0} {
  puts "LOADS no partition output over $::env(LOADS_SHARE) of its -max load or under $::env(LOADS_MIN_SHARE) of its -min: the level is unchanged"
  write_db $::env(RESULTS)/6_final.odb
  write_def $::env(RESULTS)/6_final.def
  exit
}

# Track the edits in the global router, with the routing layers of the flow
set_routing_layers -signal Metal2-$::env(MAX_LAYER) -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_LAYER) 0.15
global_route -start_incremental

set buffer_master [$db findMaster sg13g2_buf_4]
set diode_master [$db findMaster sg13g2_antennanp]
set added {}
set touched {}
set index 0
foreach line $over {
  lassign $line pin_name net_name load limit
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "net $net_name of $pin_name not found" }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set driver $iterm }
  }
  if {$driver eq ""} { error "net $net_name has no partition driver" }
  lassign [$driver getAvgXY] found x0 y0

  # The farthest reader of the net, by the distance along the rows and columns
  set far_x $x0
  set far_y $y0
  set distance -1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} { continue }
    lassign [$iterm getAvgXY] found x y
    set d [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$d > $distance} { set distance $d; set far_x $x; set far_y $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set d [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$d > $distance} { set distance $d; set far_x $x; set far_y $y }
  }
  set x [expr {($x0 + $far_x) / 2}]
  set y [expr {($y0 + $far_y) / 2}]

  set buffer [odb::dbInst_create $block $buffer_master load_buffer_$index]
  set output [odb::dbNet_create $block load_buffer_net_$index]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} { $iterm connect $output }
  }
  foreach bterm [$net getBTerms] { $bterm connect $output }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set diode [odb::dbInst_create $block $diode_master load_diode_$index]
  [$diode findITerm A] connect $net
  foreach inst [list $buffer $diode] {
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  lappend touched $net_name [$output getName]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "LOADS %s: %.4f pF over %.4f pF, load_buffer_%d at (%.1f, %.1f) um, %.0f um from the pin" $pin_name \
    $load $limit $index [expr {1.0 * $x / $dbu}] [expr {1.0 * $y / $dbu}] [expr {0.5 * $distance / $dbu}]]
  incr index
}

# Load each pin under its -min with diodes beside the partition pin, up to LOADS_MIN_SHARE of the -min load. A diode adds
# input capacitance and no driver, so the function and the net's timing arcs stay as they were
set diode_port [lindex [get_lib_pins -of_objects [lindex [get_lib_cells sg13g2_antennanp] 0]] 0]
set diode_load [expr {1e12 * [$diode_port capacitance [sta::cmd_scene] max]}]
set loaded 0
foreach line $under {
  lassign $line pin_name net_name load limit

  # Find the net from the partition pin, since a net name with brackets loses its escapes in the list
  set separator [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
  if {$inst eq "NULL"} { error "instance of $pin_name not found" }
  set driver [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
  if {$driver eq "NULL" || [$driver getNet] eq "NULL"} { error "pin $pin_name has no net" }
  set net [$driver getNet]
  set net_name [$net getName]
  lassign [$driver getAvgXY] found x y
  set count [expr {int(ceil(($::env(LOADS_MIN_SHARE) * $limit - $load) / $diode_load))}]
  for {set k 0} {$k < $count} {incr k} {
    set diode [odb::dbInst_create $block $diode_master load_diode_min_${loaded}_$k]
    [$diode findITerm A] connect $net
    set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$diode_master getHeight], $y))}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added $diode
  }
  lappend touched $net_name
  puts [format "LOADS %s: %.4f pF under %.4f pF, %d diodes of %.5f pF beside the pin" $pin_name $load \
    [expr {$::env(LOADS_MIN_SHARE) * $limit}] $count $diode_load]
  incr loaded
}

# Legalise the new cells alone, in the sites of the plain fill
remove_fill
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} { continue }
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
}
check_placement -verbose
global_connect

# List a wire's points, vias and patches by layer, whatever order its encoding gives them
proc wire_signature {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set layer ""
  set point {}
  while {1} {
    switch -- [$decoder next] {
      0 - 1 - 2 - 3 { set layer [[$decoder getLayer] getName] }
      4 { set point [$decoder getPoint]; lappend items "$layer $point" }
      5 { set point [$decoder getPoint_ext]; lappend items "$layer $point" }
      6 { lappend items "via [[$decoder getVia] getName] $point" }
      7 { lappend items "via [[$decoder getTechVia] getName] $point" }
      8 { lappend items "rect $layer $point" }
      12 { break }
    }
  }
  return [lsort -unique $items]
}

# Route the changed nets. Every other net's wires are copied, and the clock nets' spacing rule is lifted while the router
# runs, since the router reads the rule's tapered pin wires back as spacing faults and would route the clock trunks again
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
set held {}
set rules {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
  if {[$net getWire] eq "NULL" || [lsearch -exact -sorted $rerouted [$net getName]] >= 0} { continue }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set held [$net getName] [list $copy [llength [$net getITerms]]]
}
puts "LOADS [llength $rerouted] nets to route, [dict size $held] routed nets held, [dict size $rules] spacing rules lifted"

global_route -end_incremental
detailed_route -output_drc $::env(RESULTS)/5_6_loads_drc.rpt -output_maze $::env(RESULTS)/5_6_loads_maze.log \
  -droute_end_iter $::env(LOADS_ROUTE_ITERATIONS) -verbose 1
for {set pass 1} {$pass <= 3} {incr pass} {
  set violations [check_antennas]
  puts "ANTENNA loads pass $pass: $violations nets over the ratio"
  if {$violations == 0} { break }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -diode_only
  global_connect
  detailed_route -output_drc $::env(RESULTS)/5_6_loads_drc.rpt -output_maze $::env(RESULTS)/5_6_loads_maze.log \
    -droute_end_iter $::env(LOADS_ROUTE_ITERATIONS) -verbose 1
}
set antennas [check_antennas -report_file $::env(RESULTS)/5_6_loads_antenna.rpt]

# Put back each held net's wires where the router wrote the same shapes in another encoding, and keep the router's where
# it moved a neighbour to make room
set rewritten 0
set moved {}
dict for {name entry} $held {
  lassign $entry copy pins
  set net [$block findNet $name]
  set wire [$net getWire]
  if {[llength [$net getITerms]] != $pins || $wire eq "NULL" || [wire_signature $wire] ne [wire_signature $copy]} {
    lappend moved $name
    odb::dbWire_destroy $copy
    continue
  }
  if {[$wire length] != [$copy length] || [$wire count] != [$copy count]} { incr rewritten }
  odb::dbWire_destroy $wire
  $copy attach $net
}
dict for {name rule} $rules {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setNonDefaultRule $rule }
}
puts "LOADS [llength $moved] held nets moved by the router: [lrange $moved 0 9]"
puts "LOADS $rewritten held nets written in another encoding by the router, put back as they were"

# Fill, and connect the supply pins of the dont_touch cells, which global_connect passes over
place_fill
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched { $inst setDoNotTouch 1 }
check_placement -verbose

set markers 0
if {[file exists $::env(RESULTS)/5_6_loads_drc.rpt]} {
  set drc [open $::env(RESULTS)/5_6_loads_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "ROUTE loads $markers router markers, $antennas antenna nets"
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
if {$markers > 0 || $antennas > 0} { error "the routing of the load buffers left $markers markers and $antennas antenna nets" }

# Measure again: no partition output may stay over its -max load or under LOADS_MIN_SHARE of its -min
lassign [measure $::env(RESULTS)/6_final.odb after 1.0 $::env(LOADS_MIN_SHARE)] left light
if {[llength $left] > 0} { error "partition outputs over their -max load after the buffers: $left" }
if {[llength $light] > 0} { error "partition outputs under $::env(LOADS_MIN_SHARE) of their -min load after the diodes: $light" }
foreach line [split [exec cat $::env(RESULTS)/loads_after.txt] \n] {
  foreach pin_line [concat $over $under] {
    if {[lindex $line 0] eq [lindex $pin_line 0]} { puts "LOADS after: $line" }
  }
}
