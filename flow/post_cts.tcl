# Macro clock pins, one insertion target and timing repair after the tree

set block [ord::get_db_block]

# Nets of a tree that reach register clock pins, from its root through buffers and inverters
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro clock pins onto the register tree
# Each pin gets a buffer of the nearest leaf's own master, fed from that
# leaf's input net, so that the macro's 25 fF pin doesn't slow the leaf's
# registers.
set tap_count 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [center [$iterm getBBox]] pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf [register_leaves [$block findNet $root_name]] {
    set driver ""
    foreach candidate [$leaf getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [center [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    $iterm connect [$block findNet $root_name]
    utl::warn FLW 61 "post_cts: $root_name has no buffered leaf, $inst_name/$pin_name goes on the root"
    continue
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "macro_clock_buffer_$tap_count"]
  set net [odb::dbNet_create $block "macro_clock_$tap_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  incr tap_count
}
utl::info FLW 62 "post_cts: $tap_count macro clock pins hung on the register trees"

# Root buffers back at their pins
# The tree builder moves the driver of each root net to the middle of its
# tree and then buffers the long port net, which leaves the port's driver
# charging half the trunk.
foreach clock {core_clk host_clk ring_clk} {
  set buffer [$block findInst "${clock}_root_buffer"]
  if {$buffer eq "NULL"} {
    continue
  }
  strip_port_buffers $clock
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
}
detailed_placement
source flow/leaf_reparent.tcl
source flow/branch_move.tcl

# Constraints with the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every register under the tester clock
source flow/shift_clock_check.tcl

# One insertion target
# In shift mode one tester clock drives all three trees, so the shorter
# trees are delayed at their roots up to the longest one's mean arrival at
# the slow corner. The target stops at a mean of 300 ps, which leaves the
# spread of each tree room under the specification's 350 ps.
proc root_delay {clock master number} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set buffer [odb::dbInst_create $block $master "${clock}_root_delay_$number"]
  # A net may not share its buffer's name, or the written netlist does not read back
  set net [odb::dbNet_create $block "${clock}_root_delayed_$number"]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clocks {core_clk host_clk ring_clk}
foreach clock $clocks {
  set arrival($clock) [mean_clock_arrival $clock slow]
}
set target [expr {min(300.0, [tcl::mathfunc::max {*}[lmap clock $clocks {set arrival($clock)}]])}]
foreach clock $clocks {
  set step 20.0
  set added 0
  while {$target - $arrival($clock) > $step / 2 && $added < 16} {
    set before $arrival($clock)
    root_delay $clock $delay_master $added
    estimate_parasitics -placement
    set arrival($clock) [mean_clock_arrival $clock slow]
    set step [expr {max(5.0, $arrival($clock) - $before)}]
    incr added
  }
  utl::info FLW 63 [format "post_cts: %s mean arrival %.0f ps at the slow corner, target %.0f ps, %d root buffers" \
    $clock $arrival($clock) $target $added]
}

# Late core_clk port registers one level up, where PORT_RETAP_PS is set
if {[info exists ::env(PORT_RETAP_PS)] && $::env(PORT_RETAP_PS) ne ""} {
  source flow/port_retap.tcl
}

# Timing repair
# Each gate clone adds a load to its enable net, and those nets reach the
# clones at the leaves of the tree, so slew and fanout are repaired first.
# repair_timing counts its passes by the endpoints it works on and stops once
# that count passes -max_passes (10,000 by default) at the end of a sweep, so
# with about 10,800 hold endpoints it stopped after one sweep of one buffer an
# endpoint (RSZ-0064 at -131 ps in release_2). Hold repair sweeps until it
# converges, as in the ECO, where it took hold from -122 to -4 ps.
# The hold repair may use the HB delay cells, which the platform's *xp* bars:
# at FF an HB4xp67 gives 35 ps for 0.102 um2 and a BUFx2 14 ps for 0.073 um2
# (the RVT Liberty's first table entries), so the same hold takes about 40%
# less area. In release_3 the tree step's buffers alone took 11.56% of the
# standard-cell area against the 10% budget; the same tree step with the HB
# cells freed took 8.26% (a trial on release_3's placement).
repair_design_helper
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing_helper -hold -max_passes 1000000
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
