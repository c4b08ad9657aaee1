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

# Core grid: Metal1 rails and TopMetal1 straps, supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -spacing 2.28
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Join the turned SRAMs' Metal4 stripes, which run east to west, to the TopMetal1
# straps above them by stacked vias. The Metal5 straps stay over the SRAMs, because
# over the rows they block the rails' vias and pdngen cannot repair the channels
define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 1.60 -pitch 45.36 -offset 5.00 -spacing 2.18
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies

write_db $::env(RESULTS)/2_3_pdn.odb
