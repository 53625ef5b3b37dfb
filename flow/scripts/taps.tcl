set design_input $::env(FLOW_DIR)/2_3_pins.odb
source flow/scripts/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows stop at each macro's halo, so the tap grid takes the largest of them
set halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getHalo] ne "NULL"} {
    set halo [expr {max($halo, [[$inst getHalo] xMin], [[$inst getHalo] yMin])}]
  }
}
set halo [expr {$halo / double($dbu)}]

# WELL TAPS AND END CAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

write_db $flow_dir/2_4_taps.odb
