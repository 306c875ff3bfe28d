# Pins by edge and interface, spread evenly inside each segment

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::pin_die_width [expr {double([$die xMax]) / $dbu}]
set ::pin_die_height [expr {double([$die yMax]) / $dbu}]
set ::pin_block $block

# Ports in the order that their patterns are given, bus bits in index order
proc ports_matching {patterns {exclude {}}} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach port [$::pin_block getBTerms] {
      set name [$port getName]
      if {[$port getSigType] in {POWER GROUND} || ![string match $pattern $name]} {
        continue
      }
      set skip 0
      foreach other $exclude {
        if {[string match $other $name]} {
          set skip 1
        }
      }
      if {$skip || $name in $found} {
        continue
      }
      set index -1
      regexp {\[(\d+)\]$} $name -> index
      lappend matched [list [regsub {\[\d+\]$} $name ""] $index $name]
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $matched]] {
      lappend found [lindex $entry 2]
    }
  }
  if {![llength $found]} {
    utl::error FLW 30 "place_pins: no port matches $patterns"
  }
  return $found
}

# North and south run west to east, the west edge runs north to south.
# Segment ends are fractions of the edge.
proc place_segment {edge start end names} {
  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  set position [expr {$start + $step / 2}]
  foreach name $names {
    switch $edge {
      north {
        set location [list [expr {$position * $::pin_die_width}] $::pin_die_height]
        place_pin -pin_name $name -layer M5 -location $location -pin_size {0.024 0.2} -force_to_die_boundary
      }
      south {
        set location [list [expr {$position * $::pin_die_width}] 0]
        place_pin -pin_name $name -layer M5 -location $location -pin_size {0.024 0.2} -force_to_die_boundary
      }
      west {
        set location [list 0 [expr {(1.0 - $position) * $::pin_die_height}]]
        place_pin -pin_name $name -layer M4 -location $location -pin_size {0.2 0.024} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

# North, host AXI
# The keep-out takes the east sixth, so the AXI pins end at 0.83 of the width.
place_segment north 0.01 0.20 [ports_matching axi_ar*]
place_segment north 0.21 0.52 [ports_matching axi_r*]
place_segment north 0.53 0.825 [ports_matching {axi_aw* axi_w* axi_b*}]

# South, put streams and acknowledgments
place_segment south 0.03 0.46 [ports_matching net_tx_* net_tx_ack_*]
place_segment south 0.47 0.56 [ports_matching {net_tx_ack_* net_rx_ack_*}]
place_segment south 0.57 0.97 [ports_matching net_rx_* net_rx_ack_*]

# West, host and ring clocks at the top, core clock between the doorbells
# and completions
place_segment west 0.03 0.25 [ports_matching {host_clk host_rst_n ring_clk ring_rst_n ring_in_* ring_out_*}]
place_segment west 0.26 0.58 [ports_matching db_*]
place_segment west 0.59 0.61 [ports_matching {core_clk core_rst_n}]
place_segment west 0.62 0.82 [ports_matching cq_*]
place_segment west 0.84 0.97 [ports_matching scan_*]

# Every port must have been placed by the segments above
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$port getBPins]] == 0} {
    utl::error FLW 31 "place_pins: [$port getName] has no place on any edge"
  }
}
