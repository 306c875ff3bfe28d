# Probe (trunk_trial_2): the ECO's balancing at SS on the trunk stage's extraction, with the root net's parasitics taken from release_5's route where X_ROOT_SPEF is set
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $env(X_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $env(X_SPEF)
if {[info exists env(X_ROOT_SPEF)]} {
  read_spef $env(X_ROOT_SPEF)
}
report_net -digits 4 core_clk_root
source flow/clock_vt.tcl
clock_vt_balance core_clk 66 1
