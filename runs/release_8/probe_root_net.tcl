# probe: arrival and slew at SS along the core_clk root net, with a SPEF; DB=<odb> SPEF=<spef> openroad -no_init -exit probe_root_net.tcl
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
foreach p {core_clk_root_buffer/Y clkbuf_0_core_clk_root/A clkbuf_0_core_clk_root/Y clkbuf_regs_1_/A clkbuf_regs_1_/Y clkbuf_0_core_clk_root_regs/Y} {
  set pin [sta::find_pin $p]
  puts [format "ARR %s %.1f slew %.1f" $p [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
