# Hand-off views of a routed level

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set level $::env(DESIGN)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(WORK_DIR)
set step $::env(HANDOFF_STEP)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set_thread_count $::env(NUM_CORES)

# Load one corner alone, since with several loaded every timing view gets the slow corner's clock-to-output
set stdcell_views {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C \
  fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/[dict get $stdcell_views $corner].lib
read_liberty -corner $corner $sram_dir/lib/${sram}_[dict get $sram_views $corner].lib
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
foreach lib $block_libs {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS)/6_final.odb

# Read a mode's constraints with the built tree, and stop on any name that matches nothing
proc read_mode {mode} {
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    set ::env(TEST_PINS) held
  }
  tee -quiet -variable sdc_log [list read_sdc $::env(SDC_DIR)/$::env(DESIGN).$mode.sdc]
  puts $sdc_log
  set missing [regexp -all -inline -line {^.*STA-[0-9]+.*not found.*$} $sdc_log]
  if {[llength $missing] > 0} {
    error "constraints of $mode name objects that do not exist:\n[join $missing \n]"
  }
}

# Extract once with the platform's rules and write every corner's parasitics
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

  # Scale the capacitance as sign-off does: x1.12 at the slow corner, x0.88 at the fast one. Each factor applies to the
  # extracted values, not to those of the corner before
  foreach {name factor} {slow 1.12 typ 1.00 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $view_dir/${level}_$name.spef
    puts "HANDOFF $level: ${level}_$name.spef, capacitance x$factor"
  }

  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $view_dir/$level.v
  puts "HANDOFF $level: $level.v"
  exit
}

# Write a mode's constraints, with the reference registers of the port budgets chosen on the extracted wires
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  read_spef $view_dir/${level}_$corner.spef
  read_mode $mode
  write_sdc -no_timestamp $view_dir/${level}_$mode.sdc
  puts "HANDOFF $level: ${level}_$mode.sdc"
  exit
}

# Timing views leave the input drivers out, because write_timing_model counts the clock port's driver into every arc
set ::writing_views 1
read_mode func
read_spef $view_dir/${level}_$corner.spef

# Find the slew that the top's tree delivers at the partitions' clock pins
if {$step eq "clock_slew"} {
  unset_timing_derate
  set rise {}
  set fall {}
  foreach cell [get_cells -filter "ref_name == tsc_rx" *] {
    set pin [get_pins [get_full_name $cell]/clk_core]
    lappend rise [get_property $pin slew_max_rise]
    lappend fall [get_property $pin slew_max_fall]
  }
  if {[llength $rise] == 0} {
    error "no partition clock pin found"
  }
  set rise [expr {[tcl::mathop::+ {*}$rise] / [llength $rise]}]
  set fall [expr {[tcl::mathop::+ {*}$fall] / [llength $fall]}]
  set stream [open $work_dir/clock_slew_$corner.txt w]
  puts $stream [format "%.4f %.4f" $rise $fall]
  close $stream
  puts [format "HANDOFF %s %s: mean slew at the partition clock pins %.3f ns rising, %.3f ns falling" $level $corner \
    $rise $fall]
  exit
}

# Give the partition's clock pin the slew that the top delivers there, so that its clock tree paths hold in place
if {[info exists ::env(VIEW_CLOCK_SLEW)]} {
  lassign $::env(VIEW_CLOCK_SLEW) rise fall
  set_input_transition -rise $rise [get_ports clk_core]
  set_input_transition -fall $fall [get_ports clk_core]
  puts "HANDOFF $level $corner: clk_core takes a slew of $rise ns rising, $fall ns falling"
}

report_checks -path_delay max -digits 3 > $work_dir/${level}_$corner.setup_path.txt
report_checks -path_delay min -digits 3 > $work_dir/${level}_$corner.hold_path.txt
puts [format "HANDOFF %s %s: setup wns %.3f ns, hold wns %.3f ns, with the constraints' derates" $level $corner \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

# Write a nominal timing model: the level that reads it applies its own derates
unset_timing_derate
set view_lib $::env(VIEW_LIB)
write_timing_model -library_name ${level}_$corner $view_lib

# Read the clock tree paths of a hard block's timing view as {cell {pin {min {rise fall} max {rise fall}}}}
proc clock_tree_paths {lib} {
  set stream [open $lib]
  set lines [split [read $stream] \n]
  close $stream
  set paths {}
  set side ""
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set side ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set side ""
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set side ""
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> match]} {
      set side $match
    } elseif {$side ne "" && [regexp {^\s*cell_(rise|fall)} $line -> match]} {
      set edge $match
    } elseif {$side ne "" && [regexp {values\s*\(\s*"([-0-9.eE+]+)"} $line -> value]} {
      dict set paths $cell $pin $side $edge $value
    }
  }
  return $paths
}

set internal {}
foreach lib $block_libs {
  set internal [dict merge $internal [clock_tree_paths $lib]]
}

# Insertion of each clock from its port to every flop and SRAM clock pin, without derates. write_timing_model stops at
# the partitions' clock pins, so each partition's own tree is added from its timing view
set insertion {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge_time [dict create rise [sta::time_sta_ui [lindex [$clock waveform] 0]] \
    fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
  set least {rise 1e9 fall 1e9}
  set most {rise -1e9 fall -1e9}
  set sinks 0
  set blocks 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $name] {
    set inside {min {rise 0.0 fall 0.0} max {rise 0.0 fall 0.0}}
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    if {[dict exists $internal $cell $port]} {
      set inside [dict get $internal $cell $port]
      incr blocks
    }
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e3} {
        error "no arrival of $name at [get_full_name $pin]"
      }
      set early [expr {$early - [dict get $edge_time $edge]}]
      set late [expr {$late - [dict get $edge_time $edge]}]
      dict set least $edge [expr {min([dict get $least $edge], $early + [dict get $inside min $edge])}]
      dict set most $edge [expr {max([dict get $most $edge], $late + [dict get $inside max $edge])}]
    }
    incr sinks
  }
  if {$sinks == 0} {
    error "$name reaches no register"
  }
  set source [get_name [lindex [get_property $clock sources] 0]]
  dict set insertion $source [list min $least max $most]
  puts [format "HANDOFF %s %s: %s insertion %.3f to %.3f ns rising, %.3f to %.3f ns falling, %d sinks, %d partitions" \
    $level $corner $source [dict get $least rise] [dict get $most rise] [dict get $least fall] [dict get $most fall] \
    $sinks $blocks]
}
report_clock_latency -include_internal_latency -digits 3 > $work_dir/${level}_$corner.clock_latency.txt

# Replace the clock tree paths of each clock pin in the model with the insertion found above
set origin "$level at the $corner corner, from the routed layout with extracted parasitics; clock tree paths run to every\
  flop and SRAM clock pin, partitions included"
if {[info exists ::env(VIEW_CLOCK_SLEW)]} {
  append origin "; clk_core taken with the slew that the top delivers, $rise ns rising and $fall ns falling"
}
set stream [open $view_lib]
set lines [split [read $stream] \n]
close $stream
set output {}
set clock_pin ""
set index 0
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  incr index

  # Say where the model comes from
  if {[regexp {^\s*comment\s*:} $line]} {
    lappend output "  comment                        : \"$origin\";"
    continue
  }

  # Drop the tool's clock tree paths
  if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    set group [list $line]
    while {$index < [llength $lines] && [lindex $lines $index] ne "$indent\}"} {
      lappend group [lindex $lines $index]
      incr index
    }
    lappend group [lindex $lines $index]
    incr index
    if {![regexp {timing_type : (min|max)_clock_tree_path;} [join $group \n] -> side]} {
      lappend output {*}$group
    } else {
      regexp {cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} [join $group \n] -> value
      puts "HANDOFF $level $corner: write_timing_model gave $clock_pin a $side clock tree path of $value ns rising"
    }
    continue
  }

  # Close each clock pin with its own
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent pin] && [dict exists $insertion $pin]} {
    set clock_pin $pin
    set pin_indent $indent
  } elseif {$clock_pin ne "" && $line eq "$pin_indent\}"} {
    foreach side {min max} {
      lappend output "$pin_indent  timing() \{" "$pin_indent    timing_sense : positive_unate;" \
        "$pin_indent    timing_type : ${side}_clock_tree_path;"
      foreach edge {rise fall} {
        lappend output "$pin_indent    cell_$edge\(scalar) \{" \
          [format "%s      values(\"%.5f\");" $pin_indent [dict get $insertion $clock_pin $side $edge]] \
          "$pin_indent    \}"
      }
      lappend output "$pin_indent  \}"
    }
    set clock_pin ""
  }
  lappend output $line
}
set stream [open $view_lib w]
puts -nonewline $stream [join $output \n]
close $stream
puts "HANDOFF $level $corner: [file tail $view_lib]"
