# probe: the worst hold paths on the ECO's routed database with its own extraction after routing
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db /var/cache/tw_rel8/flow/results/asap7/tailwind_rve/eco/5_eco_routed.odb
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner /var/cache/tw_rel8/flow/results/asap7/tailwind_rve/eco/5_eco_after.spef }
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -fields {slew cap input_pins} -digits 1 -format end
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -fields {slew cap input_pins} -digits 1
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -digits 1 -format end
set n 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] { incr n }
puts "PROBE hold endpoints under 0: $n"
