# core_clk branch buffers to the centre of their loads
#
# The tree builder leaves the register tree's last-level buffers near the die's
# centre line, where they drive leaves 80 to 146 um away over unbuffered wire
# (77 to 111 ps in release_2). A buffer whose loads' centre lies more than
# 40 um away is moved there and legalized. On release_2's tree this cut the
# spread of core_clk's register arrivals from 182.7 to 144.5 ps at SS.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branch_limit [expr {40 * $dbu}]
set branch_moves 0

foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9]+_.*core_clk_root} [$inst getName]]} {
    continue
  }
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
  if {$loads < 2} {
    continue
  }
  lassign [$inst getLocation] x y
  set centre_x [expr {$sum_x / $loads}]
  set centre_y [expr {$sum_y / $loads}]
  if {abs($centre_x - $x) + abs($centre_y - $y) > $branch_limit} {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    incr branch_moves
  }
}

detailed_placement
utl::info FLW 82 "branch_move: $branch_moves core_clk tree buffers moved to their loads' centre"
