# Liberty of one ASAP7 corner (SS, TT or FF) and the SRAM macros, as the flow reads them

proc read_corner_libraries {corner} {
  set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
  # The platform's own release of each group
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $library_dir/$macro.lib
  }
}
