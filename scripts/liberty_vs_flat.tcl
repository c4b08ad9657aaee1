# Liberty view of tsc_top against flat timing, one session a side

set side $::env(LIBCMP_SIDE)
set out $::env(LIBCMP_OUT)
set corner $::env(LIBCMP_CORNER)
set load [expr {$::env(LIBCMP_LOAD_FF) / 1000.0}]
set input_port {adc0_data[0]}
set output_port {dma_data[0]}

proc need {path} {
  if {![file exists $path]} {
    puts "LIBCMP FAIL missing $path"
    exit 1
  }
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

# Stop on any warning or error that a read gives
proc quiet {what script} {
  set text [uplevel 1 [list capture $script]]
  set problems [regexp -all -inline -line {^.*(Warning|Error).*$} $text]
  if {[llength $problems]} {
    puts $text
    puts "LIBCMP FAIL $what: [lindex $problems 0]"
    exit 1
  }
}

if {$side eq "view"} {
  # Link one instance of the view
  need $::env(LIBCMP_VIEW_LIB)
  quiet "view" {
    read_liberty $::env(LIBCMP_VIEW_LIB)
    read_verilog $::env(LIBCMP_WRAPPER)
    link_design view_wrapper
  }

  # Propagate the clock, because with an ideal clock OpenSTA takes the view's clock tree path off every arc
  create_clock -name clk_core -period 8.68 [get_ports clk_core]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk_core [get_ports $input_port]
  set_output_delay 0 -clock clk_core [get_ports $output_port]
  set_load $load [get_ports $output_port]

  set pin_load [get_property [get_lib_pins */tsc_top/$output_port] capacitance]
  puts [format "LIBCMP view note: %s has a pin capacitance of %.1f fF, which OpenSTA adds to the %.1f fF on it" \
    $output_port [expr {1000.0 * $pin_load}] [expr {1000.0 * $load}]]
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set stdcell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
  set sram_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

  # Link both levels, as flat timing does
  foreach path [list $platform_dir/lib/$stdcell_lib.lib $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_lib.lib \
                  $::env(LIBCMP_RX_NETLIST) $::env(LIBCMP_TOP_NETLIST) $::env(LIBCMP_SDC) $::env(LIBCMP_SPEF)] {
    need $path
  }
  read_liberty $platform_dir/lib/$stdcell_lib.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_lib.lib
  quiet "link" {
    read_verilog $::env(LIBCMP_RX_NETLIST)
    read_verilog $::env(LIBCMP_TOP_NETLIST)
    link_design tsc_top
  }
  puts "LIBCMP flat linked: [llength [get_cells -hierarchical *]] instances"

  # Read the constraints as the views were written: tree built, test pins held, no port drivers
  set ::clock_tree_built 1
  set ::writing_views 1
  set ::env(TEST_PINS) held
  set sdc_log [capture {read_sdc $::env(LIBCMP_SDC)}]
  if {[regexp -line {^.*(Error|STA-[0-9]+.*not found).*$} $sdc_log line]} {
    puts $sdc_log
    puts "LIBCMP FAIL constraints: $line"
    exit 1
  }

  # Time nominally, with the load on the output pin. The input keeps its delay from the constraints, because an input
  # delay with a reference pin cannot be replaced in OpenSTA, and the setup below is counted from the arrival at the pin.
  unset_timing_derate
  set_load $load [get_ports $output_port]

  # Read the joined parasitics after the load, since a later load is timed wrongly until they are read again
  quiet "parasitics" {read_spef $::env(LIBCMP_SPEF)}
  puts "LIBCMP flat read $::env(LIBCMP_SPEF)"
}

# Find setup at the input pin as write_timing_model counts it: data delay from the pin less the capture clock's delay,
# plus the check's margin, the largest over the registers that the pin reaches
foreach edge {rise fall} {
  set worst ""
  set ends [find_timing_paths -${edge}_from [get_ports $input_port] -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1]
  foreach end $ends {
    set start [[$end path] start_path]
    if {![$end is_check] || [get_name [$end target_clk]] ne "clk_core" || [[$end target_clk_edge] transition] ne "^"
        || [get_full_name [$start pin]] ne $input_port} {
      continue
    }
    set data_delay [expr {[$end data_arrival_time] - [$start arrival]}]
    set value [expr {1e9 * ($data_delay - [$end target_clk_delay] + [$end margin])}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
      set worst_pin [get_full_name [$end pin]]
      set worst_clock [expr {1e9 * [$end target_clk_delay]}]
    }
  }
  if {$worst eq ""} {
    puts "LIBCMP FAIL $side: no setup check from a $edge at $input_port"
    continue
  }
  puts [format "LIBCMP %s setup %s %s %.4f" $side $input_port $edge $worst]
  puts [format "LIBCMP %s note: %s %s ends at %s, clock delay %.3f ns, %d endpoints" $side $input_port $edge \
    $worst_pin $worst_clock [llength $ends]]
}
report_checks -from [get_ports $input_port] -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4 \
  > $out/${side}_setup_path.txt

# Find the clock to output time from the rising edge at the clock pin
set rise_time [lindex [[get_clocks clk_core] waveform] 0]
foreach edge {rise fall} {
  set end [lindex [find_timing_paths -${edge}_to [get_ports $output_port] -path_delay max] 0]
  if {$end eq "" || ![$end is_output_delay]
      || ![regexp {^\S+ \S+ \S+ clk_core \^ } [[$end path] tag]]} {
    puts "LIBCMP FAIL $side: no path from a rising clk_core to a $edge at $output_port"
    continue
  }
  set value [expr {1e9 * ([$end data_arrival_time] - $rise_time)}]
  puts [format "LIBCMP %s clock_to_output %s %s %.4f" $side $output_port $edge $value]
}
report_checks -to [get_ports $output_port] -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4 \
  > $out/${side}_output_path.txt
