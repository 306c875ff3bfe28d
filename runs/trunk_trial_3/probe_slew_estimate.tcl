# Probe of run trunk_trial_3, run in its build with ORFS: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow run FLOW_VARIANT=eco RUN_SCRIPT=<this file> (output in the matching .txt)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_repaired.odb
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "== after setRC and estimate"
report_net -digits 2 net27619
foreach p {clone27648/A clone27645/A place14577/A place14573/A _081824_/A _081866_/A} { puts "$p slew [get_property [get_pins $p] slew_max]" }
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
