# Clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/backend_reports.tcl
read_db $::env(RESULTS)/3_5_stitch.odb
read_constraints

# Estimate clock wires with the RC of Metal4 and Metal5, which carry about half of the
# routed clock wire
set_wire_rc -clock -layers {Metal4 Metal5}

# Take the partitions' clock pins off the clock net, so that the tree builder serves only
# this level's own sinks. The partitions get a trunk of their own after the tree is built
set block [ord::get_db_block]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsc_rx"} { continue }
  set iterm [$inst findITerm clk_core]
  lassign [$iterm getAvgXY] found x y
  lappend partition_pins [list $x $y $iterm]
  $iterm disconnect
}
set partition_pins [lsort -integer -index 0 $partition_pins]

# Place one trunk buffer centred on a point, driven by a net, and return the net that it drives
set trunk_count 0
proc trunk_buffer {master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set name partition_clock_$::trunk_count
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x - [$cell getWidth] / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  incr ::trunk_count
  return $output
}

# Lay a row of trunk buffers from one point to another in equal steps of at most 330 um, the
# first step away from the start, and return the last buffer's net
proc trunk_line {input x0 y0 x1 y1} {
  set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / [ord::microns_to_dbu 330])))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set net [trunk_buffer sg13g2_buf_8 [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] \
      [expr {$y0 + ($y1 - $y0) * $step / double($steps)}] $net]
  }
  return $net
}

# Drive the four partition clock pins over a symmetric trunk from the clock port: a drop
# from the port to a centre buffer on the line midway between the outer pins, a branch of
# equal length to the middle of each pair, and one of equal length to each pin, where a
# strong buffer sits by the pin. Every pin then sees the same buffers and wire lengths, so
# the second routing moves all four arrivals alike. The trunk runs 30 um above the
# partitions, clear of the frame SRAMs, and the centre buffer's input net takes the delay
# that balances the partitions against this level's registers
proc build_partition_trunk {pins} {
  set block [ord::get_db_block]
  if {[llength $pins] != 4} { error "expected four partition clock pins, found [llength $pins]" }
  set xs [lmap pin $pins { lindex $pin 0 }]
  set pin_y [lindex $pins 0 1]
  set port [$block findBTerm clk_core]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {[$box yMin] - [ord::microns_to_dbu 30]}]
  set trunk_y [expr {$pin_y + [ord::microns_to_dbu 30]}]
  set buffer_y [expr {$pin_y + [ord::microns_to_dbu 15]}]
  set centre_x [expr {([lindex $xs 0] + [lindex $xs 3]) / 2}]

  # Drop from the port to the centre
  set drop [trunk_buffer sg13g2_buf_8 $port_x $port_y [$port getNet]]
  set drop [trunk_line $drop $port_x $port_y $centre_x [expr {$trunk_y + [ord::microns_to_dbu 20]}]]
  set centre [trunk_buffer sg13g2_buf_8 $centre_x $trunk_y $drop]
  set ::partition_trunk_centre [[ord::get_db_block] findInst partition_clock_[expr {$::trunk_count - 1}]]

  # Branch to each pair, then to each pin
  foreach pair {{0 1} {2 3}} {
    lassign $pair first second
    set middle_x [expr {([lindex $xs $first] + [lindex $xs $second]) / 2}]
    set middle [trunk_line $centre $centre_x $trunk_y $middle_x $trunk_y]
    foreach index $pair {
      set pin_x [lindex $xs $index]
      set branch [trunk_line $middle $middle_x $trunk_y [expr {($middle_x + $pin_x) / 2}] $trunk_y]
      set last [trunk_buffer sg13g2_buf_16 $pin_x $buffer_y $branch]
      [lindex $pins $index 2] connect $last
    }
  }
  puts "TRUNK $::trunk_count buffers from the clock port to [llength $pins] partition clock pins"
}

# Build the tree with leaf clusters of 8, the Liberty's fanout limit, and buffers every
# 150 um along the trunk. Dummy loads are left out: on the partition they doubled the
# tree's area for 0.05 ns less skew
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 150 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets -dont_use_dummy_load
if {[llength $partition_pins] > 0} { build_partition_trunk $partition_pins }

# Find the clock gate or partition that a clock sink hangs from, and the net where a
# delay for its whole branch goes: {group net load_pin}
proc clock_branch {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "tsc_rx"} {
    return [list partitions [[$::partition_trunk_centre findITerm A] getNet] ""]
  }
  if {[$master isBlock]} {
    return [list [[$iterm getInst] getName] "" $iterm]
  }
  set walk [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[string match "*_regs" [$walk getName]] && ![string match "clknet_*" [$walk getName]]} {
      return [list ungated $walk ""]
    }
    if {[llength [$walk getBTerms]] > 0} { break }
    set driver ""
    foreach other [$walk getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return [list [$inst getName] $walk ""] }
    set walk [[$inst findITerm A] getNet]
  }
  return [list root "" ""]
}

# Delay early branches of the tree until their mean arrival at the slow corner is
# within a tolerance of the latest branch as first built. The tree builder balances
# gated branches only coarsely, and a partition's flops count with its own latency.
# The tolerance is half the delay of one buffer, so that no branch overshoots by more.
# Each round adds one buffer to a branch, about 0.09 ns, and the top's own tree reaches
# its registers some 1.4 ns before the partitions' flops, so the rounds go up to 24
set balance_count 0
proc balance_branches {tolerance} {
  set block [ord::get_db_block]
  set internal [tcl::mathop::+ {*}[internal_latency]]
  set internal [expr {$internal / 2}]
  # Take the routed partition's measured mean where it exists: its timing view reads about 0.2 ns early, since it is
  # written on nominal wires and with a sharp clock edge at the pin
  if {[info exists ::env(RX_LATENCY)] && $::env(RX_LATENCY) ne ""} {
    set file [open $::env(RX_LATENCY)]
    set internal [expr {1e-9 * [lindex [read $file] 1]}]
    close $file
  }

  # Aim the top's branches 0.15 ns before the partitions' mean. Once routed, the top's leaves spread about 0.5 ns
  # around their branch means, and the stage after routing can only delay the early ones, so the late ones must start
  # inside the window that the skew budget leaves
  set lead [expr {[llength $::partition_pins] > 0 ? 0.15e-9 : 0.0}]
  puts [format "BALANCE partition internal latency %.3f ns" [expr {1e9 * $internal}]]
  for {set round 1} {$round <= 24} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sums {}
    set counts {}
    foreach pin [all_registers -clock_pins] {
      set arrivals [clock_arrivals $pin]
      set clock [lindex [dict keys $arrivals] 0]
      if {$clock eq "" || ![dict exists $arrivals $clock slow]} { continue }
      set name [string map {[ \\[ ] \\]} [get_full_name $pin]]
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} { continue }
      set time [expr {([dict get $arrivals $clock slow min] + [dict get $arrivals $clock slow max]) / 2}]
      if {[[[$iterm getInst] getMaster] getName] eq "tsc_rx"} { set time [expr {$time + $internal - $lead}] }
      set key [list $clock {*}[clock_branch $iterm]]
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $time}]
      dict incr counts $key
    }
    if {$round == 1} {
      set latest {}
      set latest_group {}
      dict for {key sum} $sums {
        set clock [lindex $key 0]
        set mean [expr {$sum / [dict get $counts $key]}]
        if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
          dict set latest $clock $mean
          dict set latest_group $clock [lindex $key 1]
        }
      }
    }
    set inserted {}
    dict for {key sum} $sums {
      lassign $key clock group net load_pin
      set mean [expr {$sum / [dict get $counts $key]}]
      if {[dict get $latest $clock] - $mean < $tolerance || ($net eq "" && $load_pin eq "")} { continue }
      set anchor $load_pin
      if {$net ne ""} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set anchor $other }
        }
      }
      lassign [$anchor getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      if {$net ne ""} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location $location \
          -buffer_name clock_balance_$::balance_count -net_name clock_balance_net_$::balance_count
      } else {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins "[[$load_pin getInst] getName]/[[$load_pin getMTerm] getName]"] \
          -location $location -buffer_name clock_balance_$::balance_count -net_name clock_balance_net_$::balance_count
      }
      dict incr inserted $clock
      incr ::balance_count
    }
    dict for {clock time} $latest {
      set count [expr {[dict exists $inserted $clock] ? [dict get $inserted $clock] : 0}]
      puts [format "BALANCE round %d %s: %d branches delayed towards %s at %.3f ns" $round $clock $count \
        [dict get $latest_group $clock] [expr {1e9 * $time}]]
    }
    if {[dict size $inserted] == 0} { break }
  }
  detailed_placement
}

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layers {Metal4 Metal5}

# Legalise the tree buffers and balance the branches
detailed_placement
estimate_parasitics -placement
report_corners cts_tree
report_insertion cts_tree
balance_branches 0.06e-9
estimate_parasitics -placement
report_insertion cts_balanced

# Repair setup, then hold with a margin, at both corners
repair_timing -setup -repair_tns 100
# Give the SRAMs' clock pins 0.10 ns more hold margin, since sign-off's own extraction read their data pins
# 0.07 ns worse than this stage's estimate; a margin of 0.15 ns everywhere cost 45,000 um2 of buffers
set_clock_uncertainty -hold 0.15 [get_pins -of_objects [get_cells -hier -filter "ref_name == $sram"] -filter "name == A_CLK"]
# Give the registers behind the data inputs the same margin: sign-off picks the reference register of the port delays on
# its own extraction, and in run final2 it clocked 0.07 ns before this stage's, which left four input registers of the
# partition 0.026 ns short of hold
set input_clock_pins [input_register_clock_pins {adc_data* adc_sync ref_data* seq_* cfg_* scan_in* paddr* psel penable pwrite pwdata* dma_ready}]
if {[llength $input_clock_pins] > 0} { set_clock_uncertainty -hold 0.15 $input_clock_pins }
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the repaired tree
estimate_parasitics -placement
report_corners cts
report_insertion cts
report_utilization cts

write_db $::env(RESULTS)/4_1_cts.odb
