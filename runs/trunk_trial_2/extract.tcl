# Probe (trunk_trial_2): extraction of a routed database as the ECO makes it (X_DB in, X_SPEF out), for the clock-tree report and nets.tcl of trunk_trial_1
set platform $env(FLOW_HOME)/platforms/asap7
read_db $env(X_DB)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(X_SPEF)
