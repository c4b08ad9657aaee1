# Receive partition power grid

source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS)/2_2_scan.odb
read_constraints

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Centre each Metal5 strap in a row, ground in one row and power in the next. Metal5 runs
# east to west like the rails, and a strap that comes near a rail of the other net takes
# the room of that rail's stacked via to TopMetal1, after which pdngen stops with PDN-0179
set m5_width 1.60
set m5_pitch [expr {12 * $row_height}]
set m5_offset [expr {$row_height / 2.0}]
set m5_spacing [expr {$row_height - $m5_width}]

# Offset the TopMetal1 pairs so that a strap of the right net crosses every stripe of
# every SRAM supply pin. The turned SRAMs' VDD! stripes reach only 38.8 um in from the pin
# edge, and a pitch of 75.6 um misses that end of one SRAM or the other at most offsets
set tm1_width 2.20
set tm1_pitch 75.60
set tm1_spacing 2.28
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { continue }
    set low -1e9
    set high 1e9
    foreach shape [$iterm getGeometries] {
      set box [lindex $shape 1]
      set low [expr {max($low, [ord::dbu_to_microns [$box xMin]])}]
      set high [expr {min($high, [ord::dbu_to_microns [$box xMax]])}]
    }
    set shift [expr {[[$iterm getNet] getName] eq "VDD" ? $tm1_width + $tm1_spacing : 0.0}]
    lappend bands [expr {$low - $core_lx - $shift + $tm1_width / 2.0}] [expr {$high - $core_lx - $shift - $tm1_width / 2.0}]
  }
}
set tm1_offset {}
set best_margin -1e9
for {set step 0} {$step < round($tm1_pitch * 100)} {incr step} {
  set offset [expr {$step / 100.0}]
  set margin 1e9
  foreach {low high} $bands {
    set middle [expr {($low + $high) / 2.0}]
    set centre [expr {$offset + round(($middle - $offset) / $tm1_pitch) * $tm1_pitch}]
    set margin [expr {min($margin, ($high - $low) / 2.0 - abs($centre - $middle))}]
  }
  if {$margin > $best_margin} {
    set best_margin $margin
    set tm1_offset $offset
  }
}
if {$best_margin < 0} {
  error "no TopMetal1 offset crosses every SRAM supply stripe"
}
puts [format "PDN Metal5 %.2f um at %.2f um, offset %.2f um; TopMetal1 %.2f um at %.2f um, offset %.2f um (%.2f um to spare)" \
  $m5_width $m5_pitch $m5_offset $tm1_width $tm1_pitch $tm1_offset $best_margin]

# Core grid: Metal1 rails, Metal5 and TopMetal1 straps, supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset -spacing $m5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -spacing $tm1_spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Join the turned SRAMs' Metal4 stripes, which run east to west, to the TopMetal1
# straps above them by stacked vias. Metal5 stays off the SRAMs, where it would lie
# along the stripes and block those vias
define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen
check_supplies
check_macro_supplies

write_db $::env(RESULTS)/2_3_pdn.odb
