# core_clk branch buffers to the centre of their loads
#
# The tree builder leaves the register tree's last-level buffers near the die's
# centre line, where they drive leaves 80 to 146 um away over unbuffered wire
# (77 to 111 ps in release_2). A buffer whose loads' centre lies more than
# 40 um away is moved there and legalized. On release_2's tree this cut the
# spread of core_clk's register arrivals from 182.7 to 144.5 ps at SS.
#
# The long-wire buffers that the tree builder adds (wire*) are moved the same
# way, and the buffers are taken from the leaves up, so each level sees where
# the one below now stands. A buffer with a single load, such as a branch that
# feeds one long-wire buffer, goes halfway between its driver and that load,
# so that a branch placed away from its leaves does not make the clock double
# back to them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branch_limit [expr {40 * $dbu}]
set branch_moves 0

proc clock_tree_buffer {inst} {
  set name [$inst getName]
  if {[regexp {^clkbuf_[0-9]+_.*core_clk_root} $name]} {
    return 1
  }
  if {![regexp {^wire[0-9]+$} $name]} {
    return 0
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set net [$input getNet]
  return [expr {[$net getSigType] eq "CLOCK" && [string match *core_clk_root* [$net getName]]}]
}

# Leaves first: long-wire buffers, then branch levels from the deepest up
set order {}
foreach inst [$block getInsts] {
  if {![clock_tree_buffer $inst]} {
    continue
  }
  if {[regexp {^clkbuf_([0-9]+)_} [$inst getName] -> level]} {
    lappend order [list $level $inst]
  } else {
    lappend order [list 99 $inst]
  }
}

foreach entry [lsort -integer -decreasing -index 0 $order] {
  set inst [lindex $entry 1]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set centre_x [expr {$sum_x / $loads}]
  set centre_y [expr {$sum_y / $loads}]

  # a single load: halfway between the driver and that load
  if {$loads == 1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set centre_x [expr {($driver_x + $centre_x) / 2}]
    set centre_y [expr {($driver_y + $centre_y) / 2}]
  }

  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > $branch_limit} {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    incr branch_moves
  }
}

detailed_placement
utl::info FLW 82 "branch_move: $branch_moves core_clk tree buffers moved to their loads' centre"
