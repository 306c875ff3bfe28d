# Distance from each tree buffer to its driver, its fanout and arrivals, on the tree step database (run record release_2)
# Run through ORFS: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... run RUN_SCRIPT=runs/release_2/tree_wires.tcl PROBE_DB=<4_cts.odb>
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
proc arr {pin} {
  foreach p {arrival_max_rise max_rise_arrival} {
    if {![catch {get_property [get_pins $pin] $p} v]} { return $v }
  }
  return NA
}
proc center {inst} {
  set b [$inst getBBox]
  return [list [expr {([$b xMin] + [$b xMax])/2000.0}] [expr {([$b yMin] + [$b yMax])/2000.0}]]
}
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name]} { continue }
  set in [$inst findITerm A]
  set net [$in getNet]
  set drv ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
  if {$drv eq ""} { continue }
  lassign [center $inst] x y
  lassign [center $drv] dx dy
  set dist [expr {abs($x-$dx)+abs($y-$dy)}]
  set out [$inst findITerm Y]
  set fan [expr {[llength [[$out getNet] getITerms]] - 1}]
  lappend rows [list $name [format %.1f $dist] $fan [arr [$drv getName]/Y] [arr $name/A] [arr $name/Y] [format "%.1f,%.1f" $x $y] [$drv getName] [[$inst getMaster] getName]]
}
puts "name dist_from_driver fanout arr_drvY arr_A arr_Y at driver master"
foreach r [lsort -real -decreasing -index 1 $rows] { puts "LEAF $r" }
