# Every register under the tester clock

# The flow times shift mode only where shift_clk brings the active edge to a
# register. A gate whose SE is held (scan_en under case analysis) passes no
# rising edge in OpenSTA, and the registers behind it would drop out of hold
# repair unseen. A pin counts as clocked when a shift_clk path reaches it
# with the transition that its clock-to-output arc starts from.
proc active_transition {vertex} {
  set transition ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $transition
}

proc reached_by {vertex transition clock} {
  set found 0
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    if {[regexp "\\m$clock\\M" [[$paths next] tag]]} {
      set found 1
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set unclocked {}
set register_count 0
foreach pin [all_registers -clock_pins] {
  incr register_count
  set vertex [lindex [$pin vertices] 0]
  set transition [active_transition $vertex]
  if {$transition eq "" || ![reached_by $vertex $transition shift_clk]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {$register_count == 0} {
  utl::error FLW 68 "shift_clock_check: no register clock pin found"
}
if {[llength $unclocked]} {
  utl::error FLW 67 "shift_clock_check: [llength $unclocked] of $register_count register clock pins see no shift_clk edge, first [lrange $unclocked 0 2]"
}
utl::info FLW 69 "shift_clock_check: shift_clk reaches all $register_count register clock pins"
