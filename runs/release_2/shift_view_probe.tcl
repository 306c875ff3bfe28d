# Shift-mode hold on one gray-pointer bit, in the shift constraints (PROBE_MODE=shift) and in the flow constraints with the shift_clk min delay (PROBE_MODE=override), run record release_2
# Run through ORFS: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... run RUN_SCRIPT=runs/release_2/shift_view_probe.tcl PROBE_DB=<3_place.odb> PROBE_MODE=...
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
if {$::env(PROBE_MODE) eq "shift"} {
  read_sdc constraints/shift.sdc
} else {
  source $::env(FLOW_SDC_FILE)
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ep [lindex [get_pins -hierarchical *u_host_axi*u_sync_*pointer*u_stage1/D] 0]
puts "endpoint [get_full_name $ep]"
set inst [regsub {/D$} [get_full_name $ep] ""]
set_clock_latency 120 [get_pins $inst/CLK]
set_clock_latency 50 [get_pins {u_host_axi.u_ar_fifo.read_pointer_gray[0]$_SDFFE_PP0P_/CLK}]
proc show {tag ep} {
  puts "=== $tag"
  report_checks -path_delay min -to $ep -group_path_count 3 -format full_clock_expanded
}
show base $ep
if {$::env(PROBE_MODE) eq "override"} {
  set shift [get_clocks shift_clk]
  set_min_delay 0 -from $shift -to $gray_inputs
  set_min_delay 0 -from $shift -to $level_inputs
  show override $ep
}
