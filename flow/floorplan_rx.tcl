# Receive partition floorplan

source [file dirname [info script]]/setup.tcl
read_physical
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

# Size the core for 53% at the end of routing, from the routed partition's 491,628 um2 of cells
# and the SRAMs' 159,440 um2, on the site and row grid
set die_width 944.64
set die_height 1330.56
set margin_x 5.28
set margin_y 7.56
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source [file dirname [info script]]/tracks.tcl

# Remove the buffers that ABC left, the resizer buffers again after placement
remove_buffers

# Place the node SRAMs as strips at the west and east edges of the north half,
# each turned so that its pin edge faces the node update between them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set site_width 0.48

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} { lappend srams [$inst getName] }
}
set srams [lsort $srams]
if {[llength $srams] != 2} {
  error "expected two $sram instances, found [llength $srams]: $srams"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# The turned strip is sram_height wide and sram_width tall
set strip_y [expr {$core_ly + floor(($core_uy - $sram_width - $core_ly) / $row_height) * $row_height}]
set east_x [expr {$core_lx + floor(($core_ux - $sram_height - $core_lx) / $site_width) * $site_width}]
place_inst -name [lindex $srams 0] -location [list $core_lx $strip_y] -orientation R90 -status FIRM
place_inst -name [lindex $srams 1] -location [list $east_x $strip_y] -orientation R270 -status FIRM

# Keep standard cells a halo away from the SRAMs
set sram_halo 15.12
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pin order of the north edge, west to east, with the clock and reset at the centre
set north_west {ref_data seq_step seq_frame seq_tx seq_run cfg_step_log2 cfg_var_shift cfg_base_shift
  cfg_threshold cfg_var_start cfg_init}
set north_centre {clk_core core_rst_n}
set north_east {res_valid res_node res_delta res_touch test_mode scan_en scan_in scan_out}
set south_centre {adc_sync adc_data}
set pin_pitch 1.92
set pin_layer Metal4

# Expand bus names into their bits, most significant first
proc port_bits {names} {
  global block
  set bits {}
  foreach name $names {
    set found {}
    foreach term [$block getBTerms] {
      set term_name [$term getName]
      if {$term_name eq $name || [string first "$name\[" $term_name] == 0} {
        lappend found $term_name
      }
    }
    if {[llength $found] == 0} { error "port $name not found" }
    lappend bits {*}[lsort -dictionary -decreasing $found]
  }
  return $bits
}

# Place a row of pins on one edge, starting at x and going east
proc place_pin_row {pins x y} {
  global pin_layer pin_pitch
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size {0.30 1.00} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
}

set centre [expr {round($die_width / 2.0 / 0.48) * 0.48}]
set west_pins [port_bits $north_west]
set east_pins [port_bits $north_east]
set clock_pins [port_bits $north_centre]
set adc_pins [port_bits $south_centre]

set placed [concat $west_pins $east_pins $clock_pins $adc_pins]
foreach term [$block getBTerms] {
  if {[lsearch -exact $placed [$term getName]] < 0} {
    error "port [$term getName] has no place in the pin order"
  }
}

set clock_x [expr {$centre - $pin_pitch * ([llength $clock_pins] - 1) / 2.0}]
place_pin_row $clock_pins $clock_x $die_height
place_pin_row $west_pins [expr {$clock_x - $pin_pitch * (2 + [llength $west_pins])}] $die_height
place_pin_row $east_pins [expr {$clock_x + $pin_pitch * (1 + [llength $clock_pins])}] $die_height
place_pin_row $adc_pins [expr {$centre - $pin_pitch * ([llength $adc_pins] - 1) / 2.0}] 0

# Check the macros before anything is placed around them
check_macros

write_db $::env(RESULTS)/2_1_floorplan.odb
