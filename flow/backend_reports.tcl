# Back-end stage reports

# Report setup and hold slack at each corner
proc report_corners {tag} {
  set report [open $::env(RESULTS)/$tag.timing.txt w]
  foreach name $::corners {
    set corner [sta::find_scene $name]
    set values {}
    foreach side {max min} {
      lappend values [expr {1e9 * [sta::worst_slack_scene $corner $side]}]
      lappend values [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $side]}]
    }
    set line [format "TIMING %s %s setup wns %.3f tns %.2f hold wns %.3f tns %.2f ns" $tag $name {*}$values]
    puts $line
    puts $report $line
  }
  close $report
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $::env(RESULTS)/$tag.setup_path.txt
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 > $::env(RESULTS)/$tag.hold_path.txt
}

# Read a partition's internal clock latency, least and most, from its timing view
proc internal_latency {} {
  if {![info exists ::env(BLOCK_SLOW_LIBS)]} { return {0.0 0.0} }
  set file [open [lindex $::env(BLOCK_SLOW_LIBS) 0]]
  set text [read $file]
  close $file
  set values {}
  foreach side {min max} {
    if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"" $text -> value]} {
      return {0.0 0.0}
    }
    lappend values [expr {1e-9 * $value}]
  }
  return $values
}

# Collect the early and late arrival of a rising clock at a pin: {clock {corner {min max}}}
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} { continue }
      dict set found $clock $corner $side [$path arrival]
    }
    $paths finish
  }
  return $found
}

# Report clock insertion at flop and SRAM clock pins, and the arrival at each partition
# clock pin. At the slow corner the partition's flops are estimated from its pin and its
# timing view's least and most internal latency, derated by 5%
proc report_insertion {tag} {
  sta::worst_slack_cmd max
  set report [open $::env(RESULTS)/$tag.clock.txt w]
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    set kind flop
    if {[string match RM_IHPSG13* $cell]} {
      set kind sram
    } elseif {$cell eq "tsc_rx"} {
      set kind partition
    }
    dict for {clock corners} [clock_arrivals $pin] {
      dict for {corner sides} $corners {
        dict lappend groups [list $clock $corner $kind] [list [dict get $sides min] [dict get $sides max]]
        if {$kind ne "partition"} {
          dict lappend groups [list $clock $corner sink] [list [dict get $sides min] [dict get $sides max]]
          dict lappend groups [list $clock $corner both_levels] [list [dict get $sides min] [dict get $sides max]]
        } elseif {$corner eq "slow"} {
          lassign [internal_latency] least most
          set early [expr {[dict get $sides min] + 0.95 * $least}]
          set late [expr {[dict get $sides max] + 1.05 * $most}]
          dict lappend groups [list $clock $corner partition_flops] [list $early $late]
          dict lappend groups [list $clock $corner both_levels] [list $early $late]
        }
      }
    }
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key clock corner kind
    set arrivals [dict get $groups $key]
    set early [lmap pair $arrivals { lindex $pair 0 }]
    set late [lmap pair $arrivals { lindex $pair 1 }]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $arrivals])}]
    set line [format "CLOCK %s %s %s %-9s %5d pins, late %.3f to %.3f, early %.3f to %.3f, mean %.3f, skew %.3f ns (nominal %.3f)" \
      $tag $clock $corner $kind [llength $arrivals] \
      [expr {1e9 * [tcl::mathfunc::min {*}$late]}] [expr {1e9 * [tcl::mathfunc::max {*}$late]}] \
      [expr {1e9 * [tcl::mathfunc::min {*}$early]}] [expr {1e9 * [tcl::mathfunc::max {*}$early]}] [expr {1e9 * $mean}] \
      [expr {1e9 * ([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early])}] \
      [expr {1e9 * ([tcl::mathfunc::max {*}$late] + [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$late] - [tcl::mathfunc::min {*}$early]) / 2.0}]]
    puts $line
    puts $report $line
  }
  close $report
  foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -scenes $corner >> $::env(RESULTS)/$tag.clock.txt
  }
}
