# Electrical and hold repair on the ECO's routed and extracted database
#
# The ECO repairs slew and capacitance on placement estimates for the nets
# that it changes, and some of those nets come out slower once routed. In run
# trunk_trial_3 a net that the ECO's own electrical repair had made (a BUFx24
# at SL driving 60 loads over about 33 x 25 um, four of them clones that the
# setup repair placed 25 to 30 um west of the rest) read 225 ps of slew at
# its far pins on the estimate and 337 ps at SS on the extraction (377 ps at
# FF), against the 320 ps limit, so the sign-off electrical check failed on
# 20 to 26 pins. This stage reads the routed database with its extraction,
# and where a pin is over a limit it repairs on the extracted parasitics,
# places the new cells with every other cell locked, gives the changed nets
# new global routes, routes every net again in detail and extracts again.
# Where nothing is over a limit it writes the database and the extraction
# unchanged.
#
# Hold is repaired in the same stage, before its one detailed route. In run
# release_9 the ECO's extraction after its routing read -48.35 ps of hold
# (254 endpoints under zero at any corner): the AXI read-data port registers
# of two host_clk leaves that the ECO's leaf split had cloned read -32 to
# -51 ps at FF, their clock 76 ps after the register that the port budgets
# count from, where the ECO had repaired them on a placement estimate of the
# clones' new nets; the rest were scan inputs a few ps under. The threshold-
# voltage step that follows moves no pin, so it cannot add the delay. The
# hold repair keeps the ECO's margins: 15 ps of hold, and no hold buffer on a
# path with less than 20 ps of setup slack; it may use the HB delay cells.
#
# Reads 5_eco_routed.odb and 5_eco_after.spef; writes 5_eco_slew.odb and
# 5_eco_slew.spef, which the slew touch-up reads (flow/eco_touchup.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_routed.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Extraction as in the ECO
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set spef_in $::env(RESULTS_DIR)/5_eco_after.spef
set spef_out $::env(RESULTS_DIR)/5_eco_slew.spef

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_in
}

proc violation_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc report_state {label} {
  lassign [violation_counts] slews caps
  puts "eco_slew $label"
  puts "slew violations $slews"
  puts "capacitance violations $caps"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}
report_state before
lassign [violation_counts] slews caps
set hold_worst [sta::worst_slack_cmd min]
if {$slews == 0 && $caps == 0 && $hold_worst >= 0} {
  utl::info FLW 110 "eco_slew: no pin over a slew or capacitance limit and no hold check under zero on the extraction; database unchanged"
  write_db $::env(RESULTS_DIR)/5_eco_slew.odb
  file copy -force $spef_in $spef_out
  exit
}

# What each net and cell is before the repair, as in the ECO
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {![grt::have_routes]} {
  error "eco_slew: the routed database holds no global routes"
}
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
remove_fillers

# The platform's wire resistance and capacitance for the estimate of the
# nets that the repair changes, and the extraction again for every other
# net. As in the ECO, this comes after the incremental route has started and
# the fillers are gone: a repair that starts with nets marked by those stops
# (EST-0104, "inconsistent parasitics state").
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_in
}

# The ECO's margins: 10% under the slew limit, as its electrical repair
set ::env(SLEW_MARGIN) 10
repair_design_helper
report_state repaired

# Hold, with the ECO's margins and cells (flow/eco.tcl)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper -hold -max_passes 1000000
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]
report_state hold_repaired

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The changed nets get new global routes
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 111 "eco_slew: [llength $changed] nets changed: [lrange $changed 0 19]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_slew_congestion.rpt

# Every net is then routed again in detail along its global route, as in the
# ECO. With the other nets' wires kept, the detailed router stopped at 70% of
# its first pass on trunk_trial_3's database (DRT-1231: a scan-enable pin of
# a register that no change touched had no access point left).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_slew_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco_slew: design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written before the extraction, which drops the router's
# patches (see the ECO)
write_db $::env(RESULTS_DIR)/5_eco_slew.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_out
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_out
}
report_state after
