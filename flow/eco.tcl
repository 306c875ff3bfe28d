# Timing and electrical ECO on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# The flow's cell list, as every other stage reads it, with one exception:
# the hold repair may use the HB delay cells, which the platform's *xp* bars.
# They give more delay for their area than a buffer, and release_2 routed
# 10,654 of them without a rule violation.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]

# Extraction
# The cut resistances are the platform's, in ohms, since the technology
# file has none and the extractor would count every via as a short.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The registers whose clock pins the port budgets count from, as chosen
proc report_port_references {} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    utl::info FLW 97 "eco: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
  }
}

proc report_state {label} {
  puts "eco $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_and_read $::env(RESULTS_DIR)/5_eco_before.spef

# Threshold-voltage balancing of the core_clk tree (flow/clock_vt.tcl):
# every tree cell to SL, then cells whose registers all lie early slowed one
# flavour at a time, to 66 ps below the latest register, against the
# clock-tree report's 80 ps, with room for the routing that follows. On
# eco_trial_2's routed database it took the registers' arrivals at the slow
# corner from 279.6 to 400.7 ps to 283.7 to 360.8 ps (121.2 to 77.1 ps of
# skew; the earliest registers' branches stood at R), setup from +10.07 to
# +8.13 ps, hold unchanged. A swap of flavour moves no pin, so it is made
# before incremental global routing starts, which would route the swapped
# cells' nets again and take the tree off the global routes that it was
# timed on. The balancing needs only the clocks: the constraints are read
# here as before the tree, with the port budgets on the clocks alone, and
# read again after it.
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before.spef
}

# Where CLOCK_TRUNK_MIN_PS is set, the core_clk trunks were routed wide
# before the ECO (flow/trunk.tcl), so the extraction above holds them as
# routed, and the balancing and the repair below time them so.
set eco_spef $::env(RESULTS_DIR)/5_eco_before.spef

source flow/clock_vt.tcl
clock_vt_balance core_clk 66 1

# Constraints of both modes, as after the tree, read with the extracted
# parasitics loaded and the tree balanced. The port budgets count from a
# register whose clock arrives nearest the mean (at_mean_arrival), chosen
# when the constraints are read: read before the extraction, as up to
# eco_trial_2, the choice was made without wire delay and fell on a register
# 16 ps later at the fast corner than the one that sign-off chooses on its
# extraction, so the ECO read +8.5 ps of hold on the AXI read-data inputs
# where sign-off read -7.2 ps. The parasitics are read again after the
# constraints, since loads set after a read are not timed until it is
# repeated.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
report_port_references
report_state before

# The changed nets are timed on placement estimates and every net is routed
# again in detail (below), so the repair aims past zero. The margins come
# from release_3, whose ECO repaired with 20 ps of setup margin and 10 ps of
# hold margin, against 0.32 ns of slew without margin:
# - setup: +20.25 ps on the ECO's estimate, -46.79 ps after its routing on
#   extraction (67 ps lost, on nets of 56 and 75 loads that the repair had
#   changed), so setup is repaired with 80 ps of margin;
# - hold: +10.00 ps on the ECO's estimate, -1.40 ps after routing (every
#   net, clock nets included, is routed again in detail), so 15 ps;
# - slew: two register D pins 1.2 ps over the limit after routing in
#   release_3, and 19 pins up to 5.2 ps over (1.6%) with a 5% margin in
#   eco_trial_2, so the electrical repair keeps 10% below it.
# The hold repair leaves setup 20 ps of margin, as in release_3: with the
# setup call's 80 ps it would refuse hold buffers on every path whose setup
# slack lies under 80 ps.
set eco_setup_margin 80
set eco_hold_setup_margin 20
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(SLEW_MARGIN) 10

# What each net connects and where each cell stands, to find the nets to reroute.
# A cell's threshold-voltage flavour is left out of its name here: the R, L
# and SL masters of a cell have the same footprint and pins, so a swap
# between them moves no pin. (In release_4, 1,024 such swaps gave their nets
# new global routes; the core_clk tree's balancing swaps nearly every tree
# cell, whose nets keep their global routes so that the tree stays as timed.)
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t} footprint
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:$footprint"
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t} footprint
  dict set cells_before [$inst getName] [list $footprint [$inst getLocation]]
}

# Repair, recorded for incremental global routing
# The routed database keeps the global routes of the flow's routing stage.
if {![grt::have_routes]} {
  error "eco: the routed database holds no global routes"
}
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
remove_fillers

# The clock fixes and the sizing of hold buffers below are judged on the
# extraction alone, before any net is changed. OpenROAD's parasitics
# estimator marks every net that they change, and a repair that starts with
# marked nets stops (EST-0104, "inconsistent parasitics state"), so the
# placement estimate and the extraction are read again only after them.

# Clock fixes on the extracted tree (flow/clock_eco.tcl): a leaf buffer
# whose loads lie in two groups more than 40 um apart is cloned, one buffer
# at each group's centre; a core_clk port register whose clock arrives more
# than 45 ps before the mean, against sign-off's 53.3 ps, gets a BUFx2 of
# its own in front of its clock pin (about 20 ps at the slow corner).
set ::env(LEAF_SPLIT_GAP_UM) 40
set ::env(PORT_EARLY_PS) 45
set ::env(PORT_DELAY_CELL) BUFx2_ASAP7_75t_L
source flow/clock_eco.tcl
report_state clock_eco

# Hold buffers of the tree step (flow/hold_trim.tcl): each one is given the
# smallest delay cell that keeps the hold slack through it at the ECO's hold
# margin at every corner, so that the hold repair below does not buffer its
# paths again.
set ::env(HOLD_TRIM_MARGIN_PS) $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_TRIM_SLEW_PS) [expr {320 * (100 - $::env(SLEW_MARGIN)) / 100.0}]
source flow/hold_trim.tcl
report_state hold_trim

# A net that the repair changes loses its extracted parasitics, and on a
# routed design the repair's own estimate gives it none (OpenROAD report 6064,
# "RSZ: extract parasitics for repair timing and repair design inside rsz
# code"), so new and changed nets were timed without wire. In release_1 the
# repair reached +0.07 ps of setup slack and the rerouted design -106.6 ps.
# The placement estimate is made the source for changed nets, and the
# extracted parasitics are read again over it for every net that stays.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
report_state reread

repair_design_helper
set ::env(SETUP_SLACK_MARGIN) $eco_setup_margin
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) $eco_hold_setup_margin
# repair_timing counts its passes by the endpoints it works on, and stops
# once the count passes -max_passes (10,000 by default) at the end of a
# sweep. With about 10,800 hold endpoints after the tree, every repair so
# far stopped after one sweep of one buffer an endpoint (RSZ-0064), far from
# the buffer budget. The ECO's hold repair sweeps until it converges or
# reaches the buffer budget.
repair_timing_helper -hold -max_passes 1000000
report_state repaired
report_parasitic_annotation

# Legalize only the new, resized and moved cells (a cell given another
# threshold-voltage flavour of the same footprint stays locked)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t} footprint
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list $footprint [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved get new global routes; every other net,
# clock nets included, keeps the global route of the flow's routing stage.
# In release_2 the ECO routed the whole design again from a new global route
# after its repair, which moved core_clk's latest register from 471.5 to
# 560.5 ps at SS and lost the repaired slack (setup +20.3 to -189.4 ps).
set rerouted 0
set rerouted_clock 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    incr rerouted
    if {[$net getSigType] eq "CLOCK"} {
      incr rerouted_clock
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 81 "eco: $rerouted nets changed or moved ($rerouted_clock clock nets), given new global routes"
write_db $::env(RESULTS_DIR)/5_eco_repaired.odb
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt

# Routing
# Every signal net is routed again in detail along the kept global routes:
# the flow's for each unchanged net, the incremental global route's for each
# changed one. Left on the routed database, the unchanged nets' wires did
# not hold: in release_3's first ECO the detailed router routed every net
# again on top of them (1,256,344 violations at 30% of its first pass) and
# the session grew past the machine's 47 GB and was stopped.
# The wide trunks are routed again too, along the global routes and with the
# rule that they had when the ECO extracted them. Wires kept from the
# database do not hold in this router: with every wire kept, the trunk
# stage's first try reached 3,067,953 violations in the first pass and
# crashed (trunk_trial_2).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Extraction drops the router's patches, which then fail the minimum-area
# and spacing rules, so the database is written first. The threshold-voltage
# step (flow/eco_vt.tcl) reads it with this extraction and writes the ECO's
# result.
write_db $::env(RESULTS_DIR)/5_eco_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

extract_and_read $::env(RESULTS_DIR)/5_eco_after.spef
report_state after
