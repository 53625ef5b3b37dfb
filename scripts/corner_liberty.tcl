# LIBERTY FOR ONE CORNER
# The kit's cells in all three Vt flavours at one corner (SS, TT or FF), and the two macros, whose
# typical view stands for every corner under the 10% derate of the constraints. For sessions that
# time one corner alone.
proc read_corner_liberty {platform corner} {
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}
