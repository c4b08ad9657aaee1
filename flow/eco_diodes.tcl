# Diodes for the gates that the antenna check on the GDS marks
#
# scripts/antenna_gds.py measures the routed level's GDS with the metal and gates inside its macros, where a driver's
# diffusion protects a gate on a layer only where the metal up to that layer joins them, and writes each marked gate's
# box (DIODE_GATES). This stage puts a diode beside each standard cell that holds a marked gate, on each of that cell's
# signal inputs (the check names the gate, not the pin), and routes those nets alone; every other net's wires are held and
# put back where the router wrote the same shapes, as in the loads stage. A net that reaches a port or a clock pin is
# left alone and fails the stage, since the views, written before this stage, would not see its diode. A gate inside a
# macro is reported and left, and the check after the stage fails on it. Reads RESULTS/eco/6_final.odb and writes
# RESULTS/6_final.odb and .def.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/decap.tcl

read_db $::env(RESULTS)/eco/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set diode_master [$db findMaster sg13g2_antennanp]

# Marked gates: x1 y1 x2 y2 ratio, in microns
set stream [open $::env(DIODE_GATES)]
set gates [lsearch -all -inline -not -exact [split [string trim [read $stream]] \n] ""]
close $stream
puts "DIODES [llength $gates] marked gates"

# The cells that hold them, and the nets on their signal inputs
set cells {}
set left {}
foreach gate $gates {
  lassign $gate x1 y1 x2 y2 ratio
  set x [ord::microns_to_dbu [expr {($x1 + $x2) / 2.0}]]
  set y [ord::microns_to_dbu [expr {($y1 + $y2) / 2.0}]]
  set found ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set found $inst }
  }
  if {$found eq ""} { error "no cell holds the marked gate at $x1 $y1" }
  if {[[$found getMaster] isBlock]} {
    lappend left "[$found getName] at $x1 $y1 ($ratio)"
    continue
  }
  if {[lsearch -exact $cells $found] < 0} { lappend cells $found }
  puts "DIODES gate at $x1 $y1, ratio $ratio: [$found getName] ([[$found getMaster] getName])"
}
if {[llength $left] > 0} { puts "DIODES marked gates inside macros, left to the check: $left" }

set touched {}
set added {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} { continue }
    if {[llength [$net getBTerms]] > 0} { error "net [$net getName] of marked cell [$inst getName] reaches a port" }
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getSigType] eq "CLOCK"} {
        error "net [$net getName] of marked cell [$inst getName] reaches a clock pin"
      }
    }
    if {[lsearch -exact $touched [$net getName]] >= 0} { continue }
    set diode [odb::dbInst_create $block $diode_master diode_gds_[llength $added]]
    [$diode findITerm A] connect $net
    lassign [$inst getLocation] x y
    set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$diode_master getHeight], $y))}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added $diode
    lappend touched [$net getName]
    puts "DIODES [$diode getName] on [$net getName], beside [$inst getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $added] == 0} {
  puts "DIODES no diode added: the level is unchanged"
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

# Legalise the diodes alone, in the sites of the plain fill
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
set rerouted [lsort -unique $touched]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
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
puts "DIODES [llength $rerouted] nets to route, [dict size $held] routed nets held, [dict size $rules] spacing rules lifted"

global_route -end_incremental
detailed_route -output_drc $::env(RESULTS)/5_7_diodes_drc.rpt -output_maze $::env(RESULTS)/5_7_diodes_maze.log \
  -droute_end_iter 12 -verbose 1
set antennas [check_antennas -report_file $::env(RESULTS)/5_7_diodes_antenna.rpt]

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
puts "DIODES [llength $moved] held nets moved by the router: [lrange $moved 0 9]"
puts "DIODES $rewritten held nets written in another encoding by the router, put back as they were"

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
if {[file exists $::env(RESULTS)/5_7_diodes_drc.rpt]} {
  set drc [open $::env(RESULTS)/5_7_diodes_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "ROUTE diodes [llength $added] diodes, $markers router markers, $antennas antenna nets"
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
if {$markers > 0 || $antennas > 0} { error "the routing of the diodes left $markers markers and $antennas antenna nets" }
