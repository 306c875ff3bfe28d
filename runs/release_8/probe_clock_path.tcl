# probe: a register pin's hold path at SS with its clock paths expanded, on a database with a SPEF; DB=<odb> SPEF=<spef> PINS=<pins> INSTS=<names> openroad -no_init -exit probe_clock_path.tcl
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $env(DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $env(SPEF)
foreach p $env(PINS) {
  report_checks -path_delay min -to [get_pins $p] -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
set block [ord::get_db_block]
foreach n $env(INSTS) {
  set inst [$block findInst $n]
  if {$inst eq "NULL"} { puts "PLACE $n none"; continue }
  lassign [$inst getLocation] x y
  puts [format "PLACE %s %s %.1f %.1f" $n [[$inst getMaster] getName] [expr {$x/1000.0}] [expr {$y/1000.0}]]
}
