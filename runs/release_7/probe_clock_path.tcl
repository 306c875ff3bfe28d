# probe: clock path of the latest core_clk sink at SS; DB=<odb> SPEF=<spef> openroad -no_init -exit probe_clock_path.tcl (writes the report to standard output)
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
report_checks -path_delay min -to [get_pins {u_chunk_state.busy_q[13]$_SDFF_PP0_/D}] -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -to [get_pins {u_write_engine.message_started[156]$_SDFFE_PP0P_/D}] -format full_clock_expanded -fields {fanout cap slew} -digits 1
