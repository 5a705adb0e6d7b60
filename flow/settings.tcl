# KIT AND LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tap_master TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Setup is repaired at the slow corner and hold at both. The register files have a typical view only, which
# stands in at both corners. The RVT buffer library is read for the port driver of the constraints.
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach flavour {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_2*.lib.gz] 0]
    }
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# Cells that no step may add: RVT (only the port driver), the platform's smallest cells, which crowd the pins,
# DFFHQx4 and DFFLQx4, which have no scan twin, and clock gates, which come from the RTL alone.
set flow_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

proc read_kit_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
}

proc set_kit_rc {} {
  global platform
  source $platform/setRC.tcl
}
