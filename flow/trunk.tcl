# Wide core_clk trunks, routed in detail before the ECO
#
# The ECO balances the tree and repairs hold on its own extraction. In run
# trunk_trial_1 the trunks were widened inside the ECO and timed on a scaled
# copy of the old extraction until routed; the routed nets then came out
# between 0.7 and 1.3 times the estimate, net by net, and hold broke at the
# FIFO register files. Here the trunk nets are routed in detail first, so
# that the ECO extracts them as they stand.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRUNK_INPUT_DB)
set block [ord::get_db_block]

# Extraction, as in the ECO
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_trunk_before.spef
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_trunk_before.spef
}

# Trunk nets
source flow/clock_trunk.tcl
set trunk_nets [lmap entry [clock_trunk_nets core_clk $::env(CLOCK_TRUNK_MIN_PS)] {lindex $entry 0}]

# The root net is a trunk net like the others. trunk_trial_2 had left it
# out: held to M6 and M7 with the wide rule there, it took a longer route
# (26.7 to 48.8 ps of wire at SS). Left to its own route, it came out at
# 206 um in release_8, much of it on M4 and M5 (55.7 ps of wire at SS, 168 ps
# of slew at its two loads). Routed again globally on release_8's trunk-stage
# database, it took 148 um of M6 and 18 um of M7 with the wide rule, and the
# estimate from that route gave 56.7 ps of arrival and 54 ps of slew at its
# loads, against 73.9 ps and 104 ps routed again with the tree's own rule
# on M4 to M7 and 110.7 ps and 214 ps on its kept route (run record
# release_9).
set trunk_names [lmap net $trunk_nets {$net getName}]

# Global routes of the trunk
# Only the trunk nets are made anew, so the incremental global route leaves
# every other net on its route.
if {![grt::have_routes]} {
  error "trunk: the routed database holds no global routes"
}
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Far-load split of the leaves (flow/leaf_far_split.tcl), planned on the
# extraction above. The new and moved buffers are placed with every other
# cell held where it is; the fillers make room and the ECO places them again.
remove_fillers
source flow/leaf_far_split.tcl
set free [dict create]
foreach name [leaf_far_split core_clk $::env(LEAF_FAR_PS)] {
  dict set free $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The trunk nets are found again by name, since the split may have joined a
# clone to one of them.
set trunk_nets [lmap name $trunk_names {$block findNet $name}]
clock_trunk_route $trunk_nets CLOCK_TRUNK M6 M7 $::env(CLOCK_TRUNK_WIDTH)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_trunk_congestion.rpt

# Detailed routing
# Routed with the other nets' wires kept, the trunk nets alone took the
# router to 3,067,953 violations in its first pass over the old wires, and it
# crashed (trunk_trial_2). So every net is routed again along its global
# route, as the ECO does.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_trunk_drc.rpt -verbose 1]

# The ECO routes every net again, so this route only has to carry the trunk
# into the ECO's extraction. CLOCK_TRUNK_ROUTE_ITERATIONS, where set, stops
# the router after that many passes (converged, it took 1 h 41 min at eight
# threads in trunk_trial_2, 33,528 violations left after the first pass and
# 4,351 after the second).
if {[info exists ::env(CLOCK_TRUNK_ROUTE_ITERATIONS)] && $::env(CLOCK_TRUNK_ROUTE_ITERATIONS) ne ""} {
  lappend route_arguments -droute_end_iter [expr {$::env(CLOCK_TRUNK_ROUTE_ITERATIONS) - 1}]
}
detailed_route {*}$route_arguments
write_db $::env(RESULTS_DIR)/5_trunk.odb
if {![design_is_routed]} {
  error "trunk: design has unrouted nets"
}

# Routed trunk
foreach name $trunk_names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "trunk: $name has no wire"
  }
  set rule [$net getNonDefaultRule]
  utl::info FLW 113 "trunk: $name routed with rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}]"
}
