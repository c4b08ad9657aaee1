# Flat timing of tsc_top with its four partitions
#
# Run by scripts/flat_timing.py: in openroad to export a placed database, and in sta for each mode and corner.

set out $::env(FLAT_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Write the netlist and estimated parasitics of a placed database, where no extracted ones exist yet
if {[info exists ::env(FLAT_EXPORT_DB)]} {
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  read_db $::env(FLAT_EXPORT_DB)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_EXPORT_SPEF)
  write_verilog $::env(FLAT_EXPORT_NETLIST)
  puts "FLAT wrote $::env(FLAT_EXPORT_NETLIST) and $::env(FLAT_EXPORT_SPEF) from $::env(FLAT_EXPORT_DB)"
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_rx0 u_rx1 u_rx2 u_rx3}
set insertion_limit_ns 5.0
set skew_limit_ns 0.8
# The plan's budget for the tree itself, without derates (architecture, clock tree table; review R8)
set nominal_skew_limit_ns 0.35
set derate 0.05
set failures {}

proc fail {message} {
  global failures
  puts "FLAT FAIL $message"
  lappend failures $message
}

proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    puts $text
    error $message
  }
  return $text
}

proc need {path} {
  if {![file exists $path]} {
    puts "FLAT FAIL missing $path"
    exit 1
  }
}

# Read the libraries of the corner
set stdcell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
foreach lib [list $platform_dir/lib/$stdcell_lib.lib $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_lib.lib] {
  need $lib
  read_liberty $lib
}

# Link both levels, keeping the hierarchy that the stitched parasitics name
need $::env(FLAT_RX_NETLIST)
need $::env(FLAT_TOP_NETLIST)
set link_log [capture {
  read_verilog $::env(FLAT_RX_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design tsc_top
}]
foreach line [regexp -all -inline -line {^.*(Warning|Error).*$} $link_log] {
  fail "link: $line"
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "tsc_rx"} {
    puts "FLAT FAIL $instance is not an instance of tsc_rx"
    exit 1
  }
}
set flops [llength [all_registers -edge_triggered]]
puts "FLAT linked tsc_top flat: [llength [get_cells -hierarchical *]] instances, $flops flops"

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
set sdc $::env(FLAT_SDC_DIR)/tsc_top.$mode.sdc
need $sdc
set sdc_log [capture {read_sdc $sdc}]
if {[string trim $sdc_log] ne ""} { puts $sdc_log }
if {[regexp -line {^.*(Error|STA-[0-9]+.*not found).*$} $sdc_log line]} {
  fail "constraints of $mode: $line"
}

# Apply 5% on-chip variation on cells and nets, whatever the constraints say
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# Read the parasitics after the constraints, since a later set_load is timed wrongly until the SPEF is read again.
# The driver has joined each partition's parasitics to the top's at the partition pins, because OpenSTA times a
# net that crosses a hierarchy boundary with the parasitics of one side only.
set spef $::env(FLAT_SPEF)
need $spef
set spef_log [capture {read_spef $spef}]
set problems [regexp -all -inline -line {^.*(Warning|Error).*$} $spef_log]
puts "FLAT read $spef, [llength $problems] warnings"
foreach line [lrange $problems 0 9] {
  fail "parasitics: $line"
}
if {$::env(FLAT_ESTIMATED)} {
  puts "FLAT note: parasitics are estimated from placement, not extracted"
}

# Every load of a driver must have parasitics
proc net_of {name} {
  if {[get_ports -quiet $name] ne ""} {
    return [get_nets -quiet $name]
  }
  set pin [get_pins -quiet $name]
  return [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
}

set annotation_log [capture {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set section ""
set driver ""
foreach line [split $annotation_log \n] {
  if {[regexp {Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set net [net_of $name]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
      if {$unannotated <= 10} { fail "driver $name has loads but no parasitics" }
    } else {
      puts "FLAT note: driver $name has no parasitics and drives nothing"
    }
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set driver $name
  } elseif {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $driver]
    if {$pin ne "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
      puts "FLAT note: load $name of tie cell output $driver has no parasitics, which no path uses"
    } else {
      incr unannotated
      if {$unannotated <= 10} { fail "load $name of $driver has no parasitics" }
    }
  } elseif {[string trim $line] ne ""} {
    fail "unread line of the parasitic annotation report: $line"
  }
}
puts "FLAT parasitics: $unannotated loads without parasitics"

# Setup and hold of the whole design
set slacks {}
foreach {check delay} {setup max hold min} {
  set wns [sta::worst_slack_cmd $delay]
  if {abs($wns) > 1.0} {
    fail "$check $mode $corner: no constrained path"
    continue
  }
  set wns [expr {1e9 * $wns}]
  set tns [expr {1e9 * [sta::total_negative_slack_cmd $delay]}]
  puts [format "FLAT %-5s %-8s %-4s wns %8.3f tns %10.3f ns" $check $mode $corner $wns $tns]
  lappend slacks [format "%s %s %s %.3f %.3f" $check $mode $corner $wns $tns]
  report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/${check}_paths.txt
  if {$wns < 0.0} {
    fail [format "%s %s %s: wns %.3f ns" $check $mode $corner $wns]
  }
}

# Insertion and skew per instance at the slow corner, functional mode
set arrivals {}
set pin_arrivals {}
if {$mode eq "func" && $corner eq "slow"} {
  set sinks [all_registers -edge_triggered -clock_pins]
  puts "FLAT insertion and skew over [llength $sinks] flop and SRAM clock pins, with derates of $derate early and late"
  foreach pin $sinks {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6} {
      fail "clock pin $name has no single clock arrival"
      continue
    }
    set group top
    foreach instance $partitions {
      if {[string first $instance/ $name] == 0} { set group $instance }
    }
    set key [list [get_full_name $clocks] $group]
    dict lappend arrivals $key [list $early $late]
    dict lappend arrivals [list [get_full_name $clocks] all] [list $early $late]
    dict set pin_arrivals $name [list [get_full_name $clocks] $group $early $late]
  }

  # The same arrivals without derates, for the tree's own skew
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set nominal {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {![dict exists $pin_arrivals $name]} { continue }
    lassign [dict get $pin_arrivals $name] clock group early late
    set nominal_early [get_property $pin arrival_min_rise]
    set nominal_late [get_property $pin arrival_max_rise]
    dict set pin_arrivals $name [list $clock $group $early $late $nominal_early $nominal_late]
    foreach key [list [list $clock $group] [list $clock all]] {
      dict lappend nominal $key [list $nominal_early $nominal_late]
    }
  }
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late [expr {1.0 + $derate}]
  set pin_table [open $out/clock_pins.txt w]
  puts $pin_table "# clock group early late nominal_early nominal_late pin (ns, slow corner, func)"
  foreach name [lsort [dict keys $pin_arrivals]] {
    lassign [dict get $pin_arrivals $name] clock group early late nominal_early nominal_late
    puts $pin_table [format "%-9s %-7s %7.3f %7.3f %7.3f %7.3f %s" $clock $group $early $late $nominal_early \
      $nominal_late $name]
  }
  close $pin_table
  set table [open $out/insertion_skew.txt w]
  set insertion_misses {}
  set header [format "%-9s %-7s %6s %9s %9s %9s %9s %9s  %s" clock group pins early_min late_max late_mean skew \
    nom_skew result]
  puts "FLAT $header"
  puts $table $header
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock group
    set pins [dict get $arrivals $key]
    set early_min 1e9
    set late_max -1e9
    set late_sum 0.0
    foreach pair $pins {
      lassign $pair early late
      set early_min [expr {min($early_min, $early)}]
      set late_max [expr {max($late_max, $late)}]
      set late_sum [expr {$late_sum + $late}]
    }
    set skew [expr {$late_max - $early_min}]
    set misses {}
    if {$late_max > $insertion_limit_ns} {
      lappend misses [format "%s %s: insertion %.3f ns over %.1f ns" $clock $group $late_max $insertion_limit_ns]
    }
    if {$skew > $skew_limit_ns} {
      lappend misses [format "%s %s: skew %.3f ns over %.1f ns" $clock $group $skew $skew_limit_ns]
    }
    set nominal_min 1e9
    set nominal_max -1e9
    foreach pair [dict get $nominal $key] {
      lassign $pair nominal_early nominal_late
      set nominal_min [expr {min($nominal_min, $nominal_early)}]
      set nominal_max [expr {max($nominal_max, $nominal_late)}]
    }
    set nominal_skew [expr {$nominal_max - $nominal_min}]
    if {$nominal_skew > $nominal_skew_limit_ns} {
      lappend misses [format "%s %s: nominal skew %.3f ns over %.2f ns" $clock $group $nominal_skew \
        $nominal_skew_limit_ns]
    }
    set line [format "%-9s %-7s %6d %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $clock $group [llength $pins] $early_min \
      $late_max [expr {$late_sum / [llength $pins]}] $skew $nominal_skew [expr {[llength $misses] > 0 ? "FAIL" : "PASS"}]]
    puts "FLAT $line"
    puts $table $line
    lappend insertion_misses {*}$misses
  }
  close $table
  foreach miss $insertion_misses {
    fail $miss
  }
  foreach group [concat $partitions top] {
    if {![dict exists $arrivals [list clk_core $group]]} {
      fail "no clk_core clock pin found in $group"
    }
  }
}

# Hand the figures to the driver
set summary [open $out/summary.txt w]
puts $summary [join $slacks \n]
close $summary
if {[llength $failures] > 0} {
  puts "FLAT $mode $corner: FAIL, [llength $failures] misses"
  exit 1
}
puts "FLAT $mode $corner: PASS"
