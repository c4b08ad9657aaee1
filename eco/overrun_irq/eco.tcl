# Overrun interrupt on the routed top

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set script_dir [file dirname [file normalize [info script]]]

# Track the edits in the global router, with the routing layers of the release
set_routing_layers -signal Metal2-$::env(MAX_LAYER) -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_LAYER) 0.15
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set start_cells [$block getInsts]
set start_count [llength $start_cells]

# Find the driving pin of a net, or ""
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every net that carries a net's value through buffers and delay cells
proc delayed_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { continue }
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} { lappend copies [$output getNet] }
    }
  }
  return $copies
}

# Count the readers of a net, antenna diodes aside
proc fanout_of {net} {
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr readers }
  }
  return $readers
}

# Find a cell by its netlist name, whose brackets the database keeps escaped
proc find_cell {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# Net of a leaf of the plan: a register, clock gate or macro pin, or a port
proc leaf_net {reference} {
  global block
  lassign $reference kind name pin
  if {$kind eq "pin"} {
    set inst [find_cell $name]
    if {$inst eq "NULL"} { error "leaf cell $name is not in the database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "leaf pin $name/$pin has no net" }
    return [$iterm getNet]
  }
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "leaf port $name has no net" }
    return [$bterm getNet]
  }
  error "no leaf net for $reference"
}

# Pick the copy of a leaf nearest to a point among those with a reader to spare (Liberty's fanout limit is 8), through
# buffers and the delay cells of hold repair, leaving a port's own net to its input cell
proc nearest_copy {net x y} {
  set best ""
  set best_distance 1e18
  foreach copy [delayed_copies $net] {
    set driver [driver_of $copy]
    if {$driver eq "" || [fanout_of $copy] >= 8} { continue }
    lassign [centre_of [$driver getInst]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best ne ""} { return $best }

  # Every copy is at the limit: drive a new buffer from the leaf's own net, placed by the cell that asks for it
  global block added position touched leaf_buffers
  if {[fanout_of $net] >= 8} { error "net [$net getName] and every copy of it are at the fanout limit" }
  set name eco_leaf_buffer_$leaf_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lappend added $buffer
  dict set position $name [list $x $y]
  lappend touched [$net getName] [$output getName]
  incr leaf_buffers
  puts "ECO $name buffers [$net getName], whose copies are all at the fanout limit"
  return $output
}
set leaf_buffers 0

# Make the new registers as scan flops, and the cells of the changed cones
set added {}
foreach register $eco_registers {
  lassign $register name master pins
  set scan_master [$db findMaster [string map {sg13g2_df sg13g2_sdf} $master]]
  if {$scan_master eq "NULL"} { error "no scan twin of $master" }
  set inst [odb::dbInst_create $block $scan_master $name]
  lappend added $inst
  regsub {\$_.*$} $name {} output
  [$inst findITerm Q] connect [odb::dbNet_create $block $output]
  puts "ECO register $name as [$scan_master getName]"
}
foreach cell $eco_cells {
  lassign $cell name master pins synthesized
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot make $name of $master" }
  lappend added $inst
}

# Find the places of the fixed ends of every new connection: leaves, and the sinks that take a new cone
set anchors {}
set neighbours {}
proc add_anchor {inst_name point} {
  global anchors
  dict lappend anchors $inst_name $point
}
set connections {}
foreach register $eco_registers {
  lassign $register name master pins
  foreach {pin reference} $pins { lappend connections [list $name $pin $reference] }
}
foreach cell $eco_cells {
  lassign $cell name master pins
  foreach {pin reference} $pins { lappend connections [list $name $pin $reference] }
}
foreach connection $connections {
  lassign $connection name pin reference
  if {[lindex $reference 0] in {pin port}} {
    set driver [driver_of [leaf_net $reference]]
    if {$driver ne "" && [lsearch -exact $added [$driver getInst]] >= 0} {
      dict lappend neighbours $name [[$driver getInst] getName]
      dict lappend neighbours [[$driver getInst] getName] $name
    } elseif {$driver ne ""} {
      add_anchor $name [centre_of [$driver getInst]]
    } else {
      set box [[lindex [[leaf_net $reference] getBTerms] 0] getBBox]
      add_anchor $name [list [$box xMin] [$box yMin]]
    }
  }
}
foreach sink $eco_sinks {
  lassign $sink kind name pin reference
  if {$kind ne "pin"} { error "the plan changes port $name, which this stage does not take" }
  set target [centre_of [find_cell $name]]
  if {[lindex $reference 0] eq "net"} {
    foreach connection $connections {
      if {[lindex $connection 2] eq $reference} { add_anchor [lindex $connection 0] $target }
    }
  }
}

# Place the new cells by their logic: each at the mean of its fixed ends and of the new cells that share its nets
foreach connection $connections {
  lassign $connection name pin reference
  if {[lindex $reference 0] ne "net"} { continue }
  foreach other $connections {
    if {[lindex $other 2] eq $reference && [lindex $other 0] ne $name} { dict lappend neighbours $name [lindex $other 0] }
  }
}
set position {}
set core [$block getCoreArea]
foreach inst $added {
  set name [$inst getName]
  if {[dict exists $anchors $name]} {
    set points [dict get $anchors $name]
    dict set position $name [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
  } else {
    dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach inst $added {
    set name [$inst getName]
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    if {[dict exists $neighbours $name]} {
      foreach other [lsort -unique [dict get $neighbours $name]] { lappend points [dict get $position $other] }
    }
    if {[llength $points] == 0} { dict set next $name [dict get $position $name]; continue }
    dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
  }
  set position $next
}

# Connect the new cells, each leaf from its copy nearest to the cell
set created_nets {}
proc eco_net {name} {
  global block created_nets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend created_nets $net
  }
  return $net
}
set touched {}
foreach connection $connections {
  lassign $connection name pin reference
  set inst [find_cell $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$name has no pin $pin" }
  lassign [dict get $position $name] x y
  switch [lindex $reference 0] {
    net { set net [eco_net [lindex $reference 1]] }
    const {
      set tie [odb::dbInst_create $block [$db findMaster [expr {[lindex $reference 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
        "${name}_tie_$pin"]
      lappend added $tie
      dict set position [$tie getName] [list $x $y]
      set net [eco_net "${name}_tie_${pin}_net"]
      [$tie findITerm [expr {[lindex $reference 1] ? "L_HI" : "L_LO"}]] connect $net
    }
    default { set net [nearest_copy [leaf_net $reference] $x $y] }
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# Hand each changed sink its new cone, keeping its old net for the sweep
set old_nets {}
set eco_pins {}
foreach sink $eco_sinks {
  lassign $sink kind name pin reference
  set iterm [[find_cell $name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  lassign [centre_of [find_cell $name]] x y
  set net [expr {[lindex $reference 0] eq "net" ? [eco_net [lindex $reference 1]] : [nearest_copy [leaf_net $reference] $x $y]}]
  lappend touched [[$iterm getNet] getName] [$net getName]
  lappend eco_pins "[[find_cell $name] getName]/$pin"
  $iterm disconnect
  $iterm connect $net
  puts "ECO $name/$pin now on [$net getName]"
}

# Give the scan flops their enable from the nearest copy of scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
foreach register $eco_registers {
  set inst [$block findInst [lindex $register 0]]
  lassign [dict get $position [$inst getName]] x y
  set net [nearest_copy $scan_enable $x $y]
  [$inst findITerm SCE] connect $net
  lappend touched [$net getName]
}

# Remove the logic that only the old cones read, with its antenna diodes
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [expr {![regexp {^sg13g2_(s?df|s?dl|slgcp|lgcp|fill|decap|antenna)} [$master getName]]}]
}
set removed {}
set holes {}
set queue $old_nets
while {[llength $queue] > 0} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
  set readers 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0} { continue }
  set driver [driver_of $net]
  if {$driver ne "" && ![is_logic [$driver getInst]]} { continue }
  foreach diode $diodes {
    lappend holes [list "" [$diode getMaster] {*}[$diode getLocation] [$diode getOrient]]
    lappend removed [$diode getName]
    odb::dbInst_destroy $diode
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    lappend holes [list "" [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
        lappend touched [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "ECO [llength $removed] cells of the old cones removed"

# Stitch each new register into the pclk chain after its nearest chain member
proc chain_order {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set links {}
  for {set step 0} {$step < 100000} {incr step} {
    set next ""
    foreach copy [delayed_copies $net] {
      foreach iterm [$copy getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set next [list $iterm $copy] }
      }
      if {$next eq "" && [llength [$copy getBTerms]] > 0 && [[lindex [$copy getBTerms] 0] getName] eq "scan_out\[$chain\]"} {
        return [list $order $links]
      }
    }
    if {$next eq ""} { error "chain $chain ends after [llength $order] flops at net [$net getName]" }
    lassign $next iterm copy
    lappend order [$iterm getInst]
    lappend links [list $iterm $copy]
    set net [[[$iterm getInst] findITerm Q] getNet]
  }
  error "chain $chain does not end"
}
foreach register $eco_registers {
  set inst [$block findInst [lindex $register 0]]
  lassign [chain_order 9] order links
  lassign [dict get $position [$inst getName]] x y
  set best -1
  set best_distance 1e18
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    lassign [centre_of [lindex $order $index]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lassign [lindex $links [expr {$best + 1}]] next_scan_input previous_net
  [$inst findITerm SCD] connect $previous_net
  lappend eco_pins "[[$next_scan_input getInst] getName]/SCD"
  $next_scan_input disconnect
  $next_scan_input connect [[$inst findITerm Q] getNet]
  lappend touched [[[$inst findITerm Q] getNet] getName]
  lappend touched [$previous_net getName] [[[$inst findITerm Q] getNet] getName] [[$next_scan_input getNet] getName]
  puts "ECO [$inst getName] stitched into chain 9 after [[lindex $order $best] getName]"
}
set stitch_log [open $::env(ECO_RESULTS)/logs/7_2_stitch.log w]
foreach chain {8 9} {
  lassign [chain_order $chain] order links
  puts $stitch_log "CHAIN $chain flops [llength $order]"
  puts "CHAIN $chain flops [llength $order]"
}
close $stitch_log

# Place the new cells with every start cell locked. The fill comes out and goes back under its own names and places,
# except where a new cell now stands, so that no other start cell counts as moved
set status {}
set fill {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} { continue }
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} { $inst setPlacementStatus LOCKED }
}
detailed_placement
check_placement -verbose

write_db $::env(ECO_RESULTS)/7_1_eco_placed.odb

# Put the fill back where no new cell or diode stands, fill the gaps that they leave, free the start cells and write
# the level
proc close_round {round} {
  global block status fill removed holes
  set boxes {}
  foreach inst [$block getInsts] {
    if {![dict exists $status [$inst getName]]} { lappend boxes [$inst getBBox] }
  }
  set covered_count 0
  foreach cell $fill {
    lassign $cell name master x y orient
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach box $boxes {
      if {$x < [$box xMax] && [$box xMin] < $x1 && $y < [$box yMax] && [$box yMin] < $y1} { set covered 1; break }
    }
    if {$covered} {
      lappend removed $name
      incr covered_count
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "ECO round $round: $covered_count fill cells under new cells"

  # Fill what the new cells leave of each removed fill cell and of the sites of the removed logic, largest fill first.
  # filler_placement cannot do it, since it takes the fill that is put back for free sites
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set pieces 0
  foreach cell [concat $fill $holes] {
    lassign $cell name master x y orient
    if {$name ne "" && [$block findInst $name] ne "NULL"} { continue }
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set free [list [list $x $x1]]
    foreach box $boxes {
      if {!([$box yMin] < $y1 && $y < [$box yMax])} { continue }
      set next {}
      foreach span $free {
        lassign $span a b
        if {[$box xMax] <= $a || [$box xMin] >= $b} { lappend next $span; continue }
        if {[$box xMin] > $a} { lappend next [list $a [$box xMin]] }
        if {[$box xMax] < $b} { lappend next [list [$box xMax] $b] }
      }
      set free $next
    }
    foreach span $free {
      lassign $span a b
      set sites [expr {($b - $a) / $site_width}]
      foreach size {8 4 2 1} {
        while {$sites >= $size} {
          set piece [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_fill_$size] ECO_FILL_${round}_$pieces]
          $piece setOrient $orient
          $piece setLocation $a $y
          $piece setPlacementStatus PLACED
          set a [expr {$a + $size * $site_width}]
          set sites [expr {$sites - $size}]
          incr pieces
        }
      }
    }
  }
  puts "ECO round $round: $pieces fill cells in the gaps"
  set holes {}
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  check_placement -verbose
  write_db $::env(ECO_RESULTS)/6_final.odb
  write_def $::env(ECO_RESULTS)/6_final.def
}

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

# Route the nets whose pins changed, and only those, then the antennas that the new wires break
proc route_round {round names} {
  global block
  set rerouted {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
  }
  set file [open $::env(ECO_RESULTS)/rerouted_nets_$round.txt w]
  puts $file [join $rerouted \n]
  close $file
  puts "ECO round $round: [llength $rerouted] nets to route"

  # Keep a copy of every other net's wires, and take the clock nets' spacing rule off while the router runs. The
  # router reads the rule's wires back without their tapers, sees spacing faults at the clock buffers' pins that the
  # kit's rules do not have, and routes the clock nets again; it also writes back every net with a rule. The copies
  # go back in place afterwards, so that only the changed nets are routed anew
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
  puts "ECO round $round: [dict size $held] routed nets held, [dict size $rules] spacing rules lifted"

  global_route -end_incremental -congestion_report_file $::env(ECO_RESULTS)/grt_congestion_eco_$round.rpt
  detailed_route -output_drc $::env(ECO_RESULTS)/7_1_route_drc.rpt -output_maze $::env(ECO_RESULTS)/7_1_maze.log \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  for {set pass 1} {$pass <= 3} {incr pass} {
    set violations [check_antennas]
    puts "ANTENNA eco round $round pass $pass: $violations nets over the ratio"
    if {$violations == 0} { break }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    global_connect
    detailed_route -output_drc $::env(ECO_RESULTS)/7_1_route_drc.rpt -output_maze $::env(ECO_RESULTS)/7_1_maze.log \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  }

  # Put back each held net's wires where the router wrote the same shapes in another encoding, and keep the router's
  # where it moved a neighbour to make room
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
  puts "ECO round $round: [llength $moved] held nets moved by the router: [lrange $moved 0 9]"
  dict for {name rule} $rules {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setNonDefaultRule $rule }
  }
  puts "ECO round $round: $rewritten held nets written in another encoding by the router, put back as they were"
}

route_round 1 [concat $touched [lmap net $created_nets { $net getName }]]
write_db $::env(ECO_RESULTS)/7_1_eco_routed.odb
close_round 1

# Repair hold and limits on the extracted routes, each checked in a session of its own since extraction drops the
# router's patch wires: a delay cell ahead of each register input short of hold, a strong buffer by the driver of each
# net over a limit
proc check_round {} {
  set environment [list env RESULTS=$::env(ECO_RESULTS)]
  exec {*}$environment openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/limits_check.tcl > $::env(ECO_RESULTS)/logs/7_3_limits.log 2>@1
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) [file join $::script_dir eco_check.tcl] \
    > $::env(ECO_RESULTS)/logs/7_3_check.log 2>@1
  puts [exec grep -h {^LIMITS\|^CHECK\|^TIMING} $::env(ECO_RESULTS)/logs/7_3_limits.log $::env(ECO_RESULTS)/logs/7_3_check.log]
  set nets [split [string trim [exec cat $::env(ECO_RESULTS)/limits.txt]] \n]
  # Repair hold only where the change reaches, or where it is missed: a start path that is met keeps its cells
  set pins {}
  foreach line [split [string trim [exec cat $::env(ECO_RESULTS)/check_hold.txt]] \n] {
    lassign $line pin slack
    if {$pin eq ""} { continue }
    regexp {^(.*)/([^/]+)$} $pin -> name pin_name
    set inst [find_cell $name]
    set key "[$inst getName]/$pin_name"
    if {$slack < 0 || ![dict exists $::status [$inst getName]] || [lsearch -exact $::eco_pins $key] >= 0} {
      lappend pins $pin
    } else {
      puts "ECO $pin: hold slack $slack ns on a start path, left as released"
    }
  }
  return [list [lsearch -all -inline -not -exact $nets ""] $pins]
}
set buffer_master [$db findMaster sg13g2_buf_8]
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set repairs 0
for {set round 2} {$round <= 4} {incr round} {
  lassign [check_round] limit_nets hold_pins
  puts "ECO round $round: [llength $limit_nets] nets over a limit, [llength $hold_pins] pins short of hold"
  if {[llength $limit_nets] + [llength $hold_pins] == 0} { break }
  if {$round == 4} { error "limits or hold still missed after two repairs" }

  # Take the fill out and hold every cell but the repairs in place
  set fill {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lappend fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  foreach inst [$block getInsts] { $inst setPlacementStatus LOCKED }
  global_route -start_incremental
  set touched {}
  foreach name $limit_nets {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq ""} { error "net $name over a limit has no driver" }
    set buffer [odb::dbInst_create $block $buffer_master eco_limit_$repairs]
    set output [odb::dbNet_create $block eco_limit_net_$repairs]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} { $iterm connect $output }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend touched $name eco_limit_net_$repairs
    puts "ECO $name: buffered by its driver"
    incr repairs
  }
  foreach pin $hold_pins {
    regexp {^(.*)/([^/]+)$} $pin -> name pin_name
    set iterm [[find_cell $name] findITerm $pin_name]
    set net [$iterm getNet]
    set delay [odb::dbInst_create $block $delay_master eco_hold_$repairs]
    set output [odb::dbNet_create $block eco_hold_net_$repairs]
    $iterm disconnect
    $iterm connect $output
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    lassign [$iterm getAvgXY] found x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend touched [$net getName] eco_hold_net_$repairs
    puts "ECO $pin: delay cell ahead"
    incr repairs
  }
  detailed_placement
  check_placement -verbose
  route_round $round $touched
  close_round $round
}

# Report the cells added and removed
set added_count 0
set report [open $::env(ECO_RESULTS)/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} { continue }
  lassign [centre_of $inst] x y
  puts $report [format "added %-48s %-20s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr added_count
}
foreach name $removed { puts $report "removed $name" }
close $report
puts "ECO $added_count cells added besides fill, [llength $removed] removed, start $start_count cells"
