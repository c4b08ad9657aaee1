# Hand-off views of a routed level, one corner a session

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set view_design $::env(DESIGN)
set view_dir $::env(RESULTS)
set view_corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)

# Load one corner alone, since with several loaded every view gets the slow
# corner's clock-to-output
set stdcell_views {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners $view_corner
read_liberty -corner $view_corner $platform_dir/lib/[dict get $stdcell_views $view_corner].lib
read_liberty -corner $view_corner $sram_dir/lib/${sram}_[dict get $sram_views $view_corner].lib
set view_libs BLOCK_[string toupper $view_corner]_LIBS
if {[info exists ::env($view_libs)]} {
  foreach lib $::env($view_libs) { read_liberty -corner $view_corner $lib }
}
read_db $view_dir/6_final.odb

# Read the constraints with the built tree. Timing views leave the input drivers out,
# because write_timing_model counts the clock port's driver into every arc, while the
# constraints view keeps them
set ::clock_tree_built 1
set constraints_view [expr {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC)}]
set ::writing_views [expr {!$constraints_view}]
tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]
puts $sdc_log
if {[regexp -line {^.*STA-[0-9]+.*not found.*$} $sdc_log missing]} {
  error "constraints name objects that do not exist: $missing"
}

if {$constraints_view} {
  write_sdc $view_dir/6_final.sdc
  puts "VIEWS $view_design: 6_final.sdc"
  exit
}

# Extract once with the platform's rules, and read that SPEF in the other corners
set view_spef $view_dir/6_final.spef
if {$view_corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_spef
  file delete $view_design.totCap
}
read_spef $view_spef

# Report slack on the extracted parasitics, with the constraints' derates
report_checks -path_delay max -digits 3 > $view_dir/views_$view_corner.setup_path.txt
report_checks -path_delay min -digits 3 > $view_dir/views_$view_corner.hold_path.txt
puts [format "TIMING views %s setup wns %.3f tns %.2f hold wns %.3f tns %.2f ns" $view_corner \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]

# Write a nominal timing model: the level that reads it applies its own derates
unset_timing_derate
write_timing_model -library_name ${view_design}_$view_corner $view_dir/${view_design}_$view_corner.lib
puts "VIEWS $view_design $view_corner: [file tail $view_dir/${view_design}_$view_corner.lib]"

# Write the corner-free views once
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$view_design.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $view_dir/6_final.v
  puts "VIEWS $view_design: $view_design.lef, 6_final.v, 6_final.spef"
}
