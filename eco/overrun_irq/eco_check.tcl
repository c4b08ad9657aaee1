# Timing of the changed top on its extracted routes

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_reports.tcl
read_db $::env(ECO_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_constraints

# Extract once and scale as sign-off does: capacitance x1.12 at the slow corner, x0.88 at the fast one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_RESULTS)/check_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(ECO_RESULTS)/check_fast.spef
read_spef -corner slow $::env(ECO_RESULTS)/check_slow.spef
read_spef -corner fast $::env(ECO_RESULTS)/check_fast.spef

set ::env(RESULTS) $::env(ECO_RESULTS)
report_corners eco_check

# List the endpoints short of hold at the fast corner, with a margin, and of setup at the slow corner
set margin $::env(ECO_HOLD_MARGIN)
set hold [open $::env(ECO_RESULTS)/check_hold.txt w]
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $margin] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} { continue }
  puts $hold [format "%s %.3f" [get_full_name $pin] [expr {1e9 * [$path_end slack]}]]
}
close $hold
set setup [open $::env(ECO_RESULTS)/check_setup.txt w]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max 0.0] {
  puts $setup [format "%s %.3f" [get_full_name [$path_end pin]] [expr {1e9 * [$path_end slack]}]]
}
close $setup
puts "CHECK hold below $margin ns: [exec wc -l < $::env(ECO_RESULTS)/check_hold.txt] endpoints,\
  setup below 0: [exec wc -l < $::env(ECO_RESULTS)/check_setup.txt] endpoints"
