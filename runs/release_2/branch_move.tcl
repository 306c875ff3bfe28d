# Branch-buffer trial of run record release_2: each core_clk tree buffer that
# stands far from its loads goes to their centre, and the register arrivals
# are read before and after, at the slow corner on placement estimates.
# Run through ORFS: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... run
#   RUN_SCRIPT=runs/release_2/branch_move.tcl PROBE_DB=<4_cts.odb> MOVE_UM=<distance>
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -cells] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  return [format "registers %d min %.1f max %.1f skew %.1f" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

foreach clock {core_clk host_clk} {
  puts "BEFORE $clock [register_arrivals $clock]"
}

# Branch buffers far from their loads
set limit [expr {$::env(MOVE_UM) * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clkbuf_[0-9]+_.*core_clk_root} $name]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads < 2} {
    continue
  }
  lassign [$inst getLocation] x y
  set centre_x [expr {$sum_x / $loads}]
  set centre_y [expr {$sum_y / $loads}]
  set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  if {$distance > $limit} {
    puts [format "MOVE %s loads %d from %.1f,%.1f to %.1f,%.1f (%.1f um)" $name $loads \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
      [expr {double($distance) / $dbu}]]
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "MOVED $moved"
detailed_placement
estimate_parasitics -placement
foreach clock {core_clk host_clk} {
  puts "AFTER $clock [register_arrivals $clock]"
}
