# probe: the drivers of the pins over the slew limit after release_9's threshold-voltage step, with the electrical stage's extraction
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db /var/cache/tw_rel8/flow/results/asap7/tailwind_rve/eco/5_route.odb
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner /var/cache/tw_rel8/flow/results/asap7/tailwind_rve/eco/5_eco_slew.spef }
set drivers [dict create]
foreach name {_114967_/A2 _115030_/A2 _114938_/A2 _114996_/A2} {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach d [get_pins -of_objects $net -filter "direction == output"] {
    set c [get_cells -of_objects $d]
    puts "PROBE $name slew [get_property $pin slew_max] net [get_full_name $net] driver [get_full_name $d] [get_property $c ref_name] loads [llength [get_pins -of_objects $net -filter "direction == input"]]"
    dict set drivers [get_full_name $d] 1
  }
}
set inst [[ord::get_db_block] findInst [lindex [split [lindex [dict keys $drivers] 0] /] 0]]
puts "PROBE driver at [$inst getLocation] placement [$inst getPlacementStatus]"
report_net [get_full_name [get_nets -of_objects [get_pins _114967_/A2]]]
