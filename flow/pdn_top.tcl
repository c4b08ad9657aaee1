# Top level power grid

source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS)/2_2_scan.odb
read_constraints

# Connect cell, SRAM and partition supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 and TopMetal2 straps, supply pins on TopMetal2.
# No TopMetal2 strap is wider than 5 um, which keeps the wide-line spacing rule TM2.bR out
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -spacing 2.28
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 75.60 -offset 13.60 -spacing 4.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Frame SRAMs in R0: Metal5 straps across their upright Metal4 stripes, joined to TopMetal1
define_pdn_grid -name frame_sram -macro -cells $sram -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid frame_sram -layer Metal5 -width 1.60 -pitch 22.68 -offset 5.00 -spacing 2.18
add_pdn_connect -grid frame_sram -layers {Metal4 Metal5}
add_pdn_connect -grid frame_sram -layers {Metal5 TopMetal1}

# Partitions: TopMetal2 straps join their TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells tsc_rx -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
check_supplies
check_macro_supplies

write_db $::env(RESULTS)/2_3_pdn.odb
