# Share of each routing layer's tracks that the power grid takes: a track
# counts as taken along the length of every supply wire that it runs within
# minimum spacing of. Whole die, and the band of the FIFO register files.
#   TRACKS_ODB=3_place.odb openroad -no_init -exit scripts/grid_tracks.tcl

read_db $::env(TRACKS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Band of the FIFO register files, from their placed boxes
set band_low [$die yMax]
set band_high [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    set box [$inst getBBox]
    set band_low [expr {min($band_low, [$box yMin])}]
    set band_high [expr {max($band_high, [$box yMax])}]
  }
}

# Length of the union of intervals, clipped to low and high
proc covered {intervals low high} {
  set total 0
  set end $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start stop
    set start [expr {max($start, $end)}]
    set stop [expr {min($stop, $high)}]
    if {$stop > $start} {
      incr total [expr {$stop - $start}]
      set end $stop
    }
  }
  return $total
}

puts [format "%-4s %8s %8s" layer die band]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set tracks [lsort -integer -unique [$grid getGridX]]
    set span_low [$die yMin]
    set span_high [$die yMax]
  } else {
    set tracks [lsort -integer -unique [$grid getGridY]]
    set span_low [$die xMin]
    set span_high [$die xMax]
  }
  set half_width [expr {[$layer getWidth] / 2}]
  array unset blocked
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across_low across_high along_low along_high
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across_low across_high along_low along_high
        }
        set spacing [$layer getSpacing [expr {$across_high - $across_low}] [expr {$along_high - $along_low}]]
        set low [expr {$across_low - $spacing - $half_width}]
        set high [expr {$across_high + $spacing + $half_width}]
        set index [expr {max(0, [lsearch -integer -sorted -bisect $tracks $low])}]
        for {} {$index < [llength $tracks]} {incr index} {
          set track [lindex $tracks $index]
          if {$track > $high} {
            break
          }
          if {$track >= $low} {
            lappend blocked($track) [list $along_low $along_high]
          }
        }
      }
    }
  }
  set taken 0.0
  set band_taken 0.0
  set band_total 0.0
  foreach track $tracks {
    set in_band [expr {$vertical || ($track > $band_low && $track < $band_high)}]
    if {$in_band} {
      set band_total [expr {$band_total + ($vertical ? $band_high - $band_low : $span_high - $span_low)}]
    }
    if {![info exists blocked($track)]} {
      continue
    }
    set taken [expr {$taken + [covered $blocked($track) $span_low $span_high]}]
    if {$vertical} {
      set band_taken [expr {$band_taken + [covered $blocked($track) $band_low $band_high]}]
    } elseif {$in_band} {
      set band_taken [expr {$band_taken + [covered $blocked($track) $span_low $span_high]}]
    }
  }
  set total [expr {double([llength $tracks]) * ($span_high - $span_low)}]
  puts [format "%-4s %7.1f%% %7.1f%%" $name [expr {100.0 * $taken / $total}] [expr {100.0 * $band_taken / $band_total}]]
}
