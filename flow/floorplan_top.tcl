# Top level floorplan

source [file dirname [info script]]/setup.tcl
read_physical
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap {value pitch} { return [expr {floor($value / $pitch + 1e-6) * $pitch}] }
proc nearest {value pitch} { return [expr {round($value / $pitch) * $pitch}] }

# Find the macros by master
set partitions {}
set frame_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tsc_rx"} { lappend partitions [$inst getName] }
  if {$master eq $sram} { lappend frame_srams [$inst getName] }
}
set partitions [lsort -dictionary $partitions]
set frame_srams [lsort -dictionary $frame_srams]
if {[llength $partitions] != 4 || [llength $frame_srams] != 4} {
  error "expected four partitions and four frame SRAMs, found $partitions and $frame_srams"
}
set rx_master [[$block findInst [lindex $partitions 0]] getMaster]
set rx_width [microns [$rx_master getWidth]]
set rx_height [microns [$rx_master getHeight]]

# Outline: the partitions in a row 30 um from the west and south edges with 40 um
# channels, a 110 um corridor east of the last one, and a 2.2:1 rectangle around them
set edge_gap 30.0
set channel 40.0
set corridor 110.0
set margin_x 5.28
set margin_y 7.56
set die_width [expr {[snap [expr {$edge_gap + 4 * $rx_width + 3 * $channel + $corridor}] $site_width] + $site_width}]
set die_height [expr {[snap [expr {$die_width / 2.2 - 2 * $margin_y}] $row_height] + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source [file dirname [info script]]/tracks.tcl
puts [format "OUTLINE %.2f x %.2f um, partition %.2f x %.2f um" $die_width $die_height $rx_width $rx_height]

# Remove the buffers that ABC left, the resizer buffers again after placement
remove_buffers

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Place the partitions west to east, all in R0 on the site and row grid
set rx_y [expr {$core_ly + [nearest [expr {$edge_gap - $core_ly}] $row_height]}]
set rx_x {}
foreach name $partitions {
  set x [expr {$core_lx + [nearest [expr {$edge_gap - $core_lx}] $site_width] + [llength $rx_x] * ($rx_width + $channel)}]
  place_inst -name $name -location [list $x $rx_y] -orientation R0 -status FIRM
  lappend rx_x $x
}

# Place the frame SRAMs in R0 with their pins facing south, against the north edge in
# two pairs either side of a central channel: the halves of partitions 0 and 1 to the
# west, those of partitions 2 and 3 to the east, bank 0 nearest the channel
set centre_channel 240.0
set sram_gap 20.16
set sram_master [[$block findInst [lindex $frame_srams 0]] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_y [expr {$core_ly + [snap [expr {$core_uy - $sram_height - $core_ly}] $row_height]}]
set centre [expr {$core_lx + [snap [expr {$die_width / 2.0 - $core_lx}] $site_width]}]
foreach name $frame_srams {
  if {![regexp {\[([0-9]+)\\?\]} $name -> index]} { error "frame SRAM $name has no index" }
  set bank [expr {$index / 2}]
  set half [expr {$index % 2}]
  set offset [expr {$centre_channel / 2.0 + $bank * ($sram_width + $sram_gap)}]
  if {$half == 0} {
    set x [expr {$centre - $offset - $sram_width}]
  } else {
    set x [expr {$centre + $offset}]
  }
  set x [expr {$core_lx + [snap [expr {$x - $core_lx}] $site_width]}]
  place_inst -name $name -location [list $x $sram_y] -orientation R0 -status FIRM
}

# Keep standard cells off the channels between the partitions, and a halo away from
# every macro. The strip under the partitions stays open for the repeaters of the TX outputs
set macro_halo 10.08
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set rx_top [expr {$rx_y + $rx_height}]
proc blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}
foreach x [lrange $rx_x 1 end] {
  blockage [expr {$x - $channel}] $rx_y $x $rx_top
}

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
set pin_pitch 1.92
set pin_layer Metal4
proc place_pin_row {pins x y} {
  global pin_layer pin_pitch
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size {0.30 1.00} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
}

# Put each ADC bus under the ADC pins of its partition
set placed {}
foreach name $partitions x $rx_x index {0 1 2 3} {
  foreach bit [port_bits [list adc${index}_data adc${index}_sync]] {
    regsub "^adc${index}_" $bit "adc_" rx_pin
    set box [[$rx_master findMTerm $rx_pin] getBBox]
    set pin_x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name $bit -layer $pin_layer -location [list $pin_x 0] -pin_size {0.30 1.00} -force_to_die_boundary
    lappend placed $bit
  }
}

# TX outputs in the corridor east of the last partition
set tx_pins [port_bits {tx_en tx_sel tx_code}]
place_pin_row $tx_pins [expr {[lindex $rx_x end] + $rx_width + 20.16}] 0

# North edge: APB in the west part, the clocks, resets and test ports at the centre,
# the DMA stream in the east part
set apb_pins [port_bits {pclk presetn paddr psel penable pwrite pwdata prdata pready pslverr irq_frame}]
set centre_pins [port_bits {core_rst_n clk_core test_mode scan_en}]
set scan_pins [port_bits {scan_in scan_out}]
set dma_pins [port_bits {dma_ready dma_valid dma_last dma_data}]
place_pin_row $apb_pins [expr {[snap [expr {0.15 * $die_width}] $site_width]}] $die_height
place_pin_row $centre_pins [expr {$centre - $pin_pitch}] $die_height
place_pin_row $scan_pins [expr {$centre + 40.32}] $die_height
place_pin_row $dma_pins [expr {[snap [expr {0.70 * $die_width}] $site_width]}] $die_height

lappend placed {*}$tx_pins {*}$apb_pins {*}$centre_pins {*}$scan_pins {*}$dma_pins
foreach term [$block getBTerms] {
  if {[lsearch -exact $placed [$term getName]] < 0} {
    error "port [$term getName] has no place in the pin order"
  }
}

# Check the macros before anything is placed around them
check_macros

write_db $::env(RESULTS)/2_1_floorplan.odb
