# Clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/backend_reports.tcl
read_db $::env(RESULTS)/3_5_stitch.odb
read_constraints

# Estimate clock wires with the RC of Metal4 and Metal5, which carry about half of the
# routed clock wire
set_wire_rc -clock -layers {Metal4 Metal5}

# Build the tree with leaf clusters of 8, the Liberty's fanout limit, and buffers every
# 150 um along the trunk. Dummy loads are left out: on the partition they doubled the
# tree's area for 0.05 ns less skew
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 150 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets -dont_use_dummy_load

# Find the clock gate or partition that a clock sink hangs from, and the net where a
# delay for its whole branch goes: {group net load_pin}
proc clock_branch {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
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
# The tolerance is half the delay of one buffer, so that no branch overshoots by more
set balance_count 0
proc balance_branches {tolerance} {
  set block [ord::get_db_block]
  set internal [tcl::mathop::+ {*}[internal_latency]]
  set internal [expr {$internal / 2}]
  puts [format "BALANCE partition internal latency %.3f ns" [expr {1e9 * $internal}]]
  for {set round 1} {$round <= 12} {incr round} {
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
      if {[[[$iterm getInst] getMaster] getName] eq "tsc_rx"} { set time [expr {$time + $internal}] }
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
