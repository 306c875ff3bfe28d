# Standard cells and macros of one corner, as the project's checks read them

proc read_corner_libraries {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $files] != 1} {
        error "no single $group $vt Liberty file for corner $corner"
      }
      read_liberty [lindex $files 0]
    }
  }

  # The macros have a typical view only, so it stands in at every corner.
  foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
