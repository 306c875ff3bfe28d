# Macro placement from the data flow, in fractions of the outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set ::site_width 0.054
set ::row_height 0.27

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macros by master and by the unit that holds them, each list in name order
set groups {
  message_table fakeram_256x128   *doorbell*     1
  tx_staging    fakeram_256x128   *read_align*   4
  rx_staging    fakeram_256x128   *write_engine* 4
  read_fifo     fakeregfile_32x46 *read_fifo*    6
  write_fifo    fakeregfile_32x46 *write_fifo*   6
  chunk_state   fakeregfile_64x64 *              1
}
set placed_count 0
foreach {group master pattern count} $groups {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    utl::error FLW 40 "place_macros: $group has [llength $names] macros of $master under $pattern, expected $count"
  }
  set macros($group) [lsort -dictionary $names]
  incr placed_count $count
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != $placed_count} {
  utl::error FLW 41 "place_macros: $macro_count macros in the design, $placed_count assigned to a group"
}

# Lower-left corner on the site and row grid
proc place_on_grid {name x y orient} {
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {round($y / $::row_height) * $::row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Staging rows
# Each buffer is two mirrored pairs, one pair per bank, and each pair shares
# one pin channel between its two halves. The rows stay below the FIFO band
# at two thirds of the height, which is also the keep-out's south edge.
lassign [master_size fakeram_256x128] sram_width sram_height
set channel 12.0
set buffer_width [expr {4 * $sram_width + 2 * $channel}]
set staging_y [expr {min(0.107 * $height, 0.667 * $height - $sram_height - 2.0)}]
if {$staging_y < 4.0} {
  utl::error FLW 43 [format "place_macros: staging rows do not fit below the FIFO band of a %.1f um high die" $height]
}

# TX macros face their write pins up to the R FIFO, so the west half of a
# pair is MY and the east half R0. RX macros face the other way, R180 and MX.
foreach {group center west_orient east_orient} {
  tx_staging 0.365 MY R0
  rx_staging 0.678 R180 MX
} {
  set x [expr {$center * $width - $buffer_width / 2}]
  foreach {west east} $macros($group) {
    place_on_grid $west $x $staging_y $west_orient
    place_on_grid $east [expr {$x + $sram_width + $channel}] $staging_y $east_orient
    set x [expr {$x + 2 * $sram_width + $channel}]
  }
}

# FIFO rows under their AXI pins, R0 so that each pin edge faces a channel
# on its west side
set regfile_width [lindex [master_size fakeregfile_32x46] 0]
foreach {group start end} {
  read_fifo  0.21 0.52
  write_fifo 0.53 0.825
} {
  set slot [expr {($end - $start) * $width / 6}]
  set x [expr {$start * $width + $slot - $regfile_width - 1.0}]
  foreach name $macros($group) {
    place_on_grid $name $x [expr {0.78 * $height}] R0
    set x [expr {$x + $slot}]
  }
}

# Message table with its pins towards the doorbell logic on the west edge
place_on_grid [lindex $macros(message_table) 0] [expr {0.07 * $width}] $staging_y R0

# Chunk-state regfile one channel west of TX staging, pins towards control
set tx_west [expr {0.365 * $width - $buffer_width / 2}]
lassign [master_size fakeregfile_64x64] chunk_width chunk_height
set chunk_x [expr {$tx_west - $channel - $chunk_width}]
set chunk_y [expr {$staging_y + ($sram_height - $chunk_height) / 2}]
place_on_grid [lindex $macros(chunk_state) 0] $chunk_x $chunk_y R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
utl::info FLW 42 "place_macros: $placed_count macros placed"
