# The flow's cell libraries in all three flavours at one corner, and the SRAM's typical view, which the
# SDC derates at every corner (flat_timing.tcl, port_reference.tcl)
proc read_cell_libraries {corner} {
  set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $nldm/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${version}.lib*]
    }
  }
  read_liberty -corner $corner $nldm/fakeram_256x64.lib
}
