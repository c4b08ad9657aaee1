# Partition output loads on the top's extracted routes
#
# Run as a session of its own, since extraction drops the router's patch wires from the database that it reads. For each
# output pin of a partition instance: the top's wire capacitance on the extracted routes, scaled by 1.12 as sign-off does
# at the slow corner, plus the input pins that the net reaches outside the partition, against the -max and -min loads of
# the pin's group in the partition's constraints. Writes every pin to RESULTS/loads.txt, the pins over LOADS_SHARE of
# their -max load to RESULTS/loads_over.txt, and the pins under LOADS_MIN_SHARE of their -min load to
# RESULTS/loads_under.txt (pin, net, load and limit in pF). The -min side is judged on the same slow-corner load, since
# the fast corner's extraction reads about 15% less. Stops on an output pin in no group.

source [file dirname [info script]]/setup.tcl
read_db $::env(LOADS_DB)
set ::clock_tree_built 1
read_constraints

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS)/loads.spef
read_spef -corner slow $::env(RESULTS)/loads.spef

# The -max and -min loads of the partition's constraints: value and port patterns
set stream [open $::env(LOADS_SDC)]
set limits {}
set minimums {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_load\s+-(max|min)\s+([0-9.]+)\s+\[get_ports\s+\{([^\}]*)\}\]} $line -> side value patterns]} {
    if {$side eq "max"} { lappend limits [list $value $patterns] } else { lappend minimums [list $value $patterns] }
  }
}
close $stream
if {[llength $limits] == 0} { error "no set_load -max in $::env(LOADS_SDC)" }
if {[llength $minimums] == 0} { error "no set_load -min in $::env(LOADS_SDC)" }

proc limit_of {port {entries limits}} {
  upvar #0 $entries table
  set found ""
  foreach entry $table {
    lassign $entry value patterns
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { set found $value }
    }
  }
  return $found
}

set scene [sta::cmd_scene]
set block [ord::get_db_block]
set share $::env(LOADS_SHARE)
set min_share $::env(LOADS_MIN_SHARE)
set all [open $::env(RESULTS)/loads.txt w]
set over [open $::env(RESULTS)/loads_over.txt w]
set under [open $::env(RESULTS)/loads_under.txt w]
set count 0
set flagged 0
set light 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LOADS_BLOCK)} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set port [[$iterm getMTerm] getName]
    set limit [limit_of $port]
    if {$limit eq ""} { error "[$inst getName]/$port has no -max load in $::env(LOADS_SDC)" }
    set minimum [limit_of $port minimums]
    if {$minimum eq ""} { error "[$inst getName]/$port has no -min load in $::env(LOADS_SDC)" }
    set net [$iterm getNet]
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} { error "net [$net getName] of [$inst getName]/$port not found in timing" }
    set wire [expr {1e12 * [$sta_net wire_capacitance $scene max]}]
    set pins 0.0
    set prefix "[$inst getName]/"
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      if {[string first $prefix [get_full_name $pin]] == 0 || [get_property $pin direction] ne "input"} { continue }
      set library_port [$pin liberty_port]
      if {$library_port ne "NULL"} { set pins [expr {$pins + 1e12 * [$library_port capacitance $scene max]}] }
    }
    set load [expr {$wire + $pins}]
    set line [format "%s/%s %s %.4f %.4f" [$inst getName] $port [$net getName] $load $limit]
    puts $all $line
    incr count
    if {$load > $share * $limit} {
      puts $over $line
      puts "LOADS over $share of -max: $line"
      incr flagged
    }
    if {$load < $min_share * $minimum} {
      puts $under [format "%s/%s %s %.4f %.4f" [$inst getName] $port [$net getName] $load $minimum]
      puts "LOADS under $min_share of -min: $line"
      incr light
    }
  }
}
close $all
close $over
close $under
if {$count == 0} { error "no output pin of a $::env(LOADS_BLOCK) instance found" }
puts "LOADS $count partition output pins measured, $flagged over $share of their -max load, $light under $min_share of\
  their -min load"
