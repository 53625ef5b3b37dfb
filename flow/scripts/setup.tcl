set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set reports_dir $flow_dir/reports
file mkdir $reports_dir

# CORNERS
# SS is the setup corner and FF the hold corner. The macros have a typical view only, which serves
# both corners under the 10% derate of the constraints.
define_corners ss ff
source $platform/liberty_suppressions.tcl
set kit_corner [dict create ss SS ff FF]
foreach corner {ss ff} {
  set suffix [dict get $kit_corner $corner]
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# DESIGN
if {[file extension $design_input] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_verilog $design_input
  link_design ksip
} else {
  read_db $design_input
}
# Stages work to the flow's constraints; reports may name a sign-off mode's file instead
if {![info exists constraints]} {
  set constraints constraints/ksip_flow.sdc
}
read_sdc $constraints

# PARASITIC ESTIMATES
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# CELLS FOR CLOSURE
# RVT stays out until leakage recovery. The fractional-drive cells are barred as on the platform,
# and flops with no scan twin are never chosen.
set_dont_use [get_lib_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}]
