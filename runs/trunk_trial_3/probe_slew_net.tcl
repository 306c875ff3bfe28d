# Probe of run trunk_trial_3, run in its build with ORFS: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow run FLOW_VARIANT=eco RUN_SCRIPT=<this file> (output in the matching .txt)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_after.spef }
set block [ord::get_db_block]
set seen {}
foreach p {clone27648/A clone27645/A place14577/A place14573/A place14569/A _081824_/A _081860_/A _081866_/A} {
  set it [$block findITerm $p]
  set net [$it getNet]
  if {[lsearch $seen [$net getName]] >= 0} { puts "$p on [$net getName] (seen)"; continue }
  lappend seen [$net getName]
  set drv ""
  foreach t [$net getITerms] { if {[$t isOutputSignal]} { set drv "[[$t getInst] getName] [[[$t getInst] getMaster] getName]" } }
  set len na
  puts "$p net [$net getName] driver $drv loads [expr {[llength [$net getITerms]]-1}] wire ${len}um sig [$net getSigType] ndr [$net getNonDefaultRule]"
  report_net -digits 2 [$net getName]
}
report_checks -through [get_pins clone27648/A] -format full_clock_expanded -fields {slew cap fanout} -digits 2 -corner slow
