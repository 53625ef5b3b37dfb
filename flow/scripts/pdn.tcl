set design_input $::env(FLOW_DIR)/2_4_taps.odb
source flow/scripts/setup.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 for the cells and the macros below them, M7 straps to
# join M6 to M8 (both horizontal), and M8 and M9 for power only. The block pins are the M9 straps.
# Wide M5 straps and a 10.8 um pitch above M6 hold the drop of the dense centre columns, where a
# 21.6 um pitch with 0.12 um M5 straps had four times the average drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the layout's wire checks
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The SRAM and register file supplies are M4 stripes across the macro, which the core grid's M5
# straps cross.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $flow_dir/2_floorplan.odb
