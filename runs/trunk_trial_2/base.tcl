# Probe of the core_clk tree (run records trunk_trial_1 and trunk_trial_2): reads the database X_DB, the SS parasitics X_SPEF
# and the functional constraints at SS; trunk_trial_1's nets.tcl sources it from the folder it runs in.
set corner SS
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $env(X_DB)
read_sdc /work/main/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $env(X_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc arr {pin} { return [expr {[get_property $pin arrival_max_rise]*1e12/[sta::unit_scale time]*[sta::unit_scale time]}] }
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set c [get_cells -of_objects $pin]
  set r [get_property $c ref_name]
  if {[string match ICG* $r]} continue
  lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin] $r]
}
