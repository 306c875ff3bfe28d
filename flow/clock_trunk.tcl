# Wide clock trunks on M6 and M7, routed by the trunk stage (flow/trunk.tcl)
#
# The core_clk tree starts at the west pin and is balanced from the middle
# of the die, so a register near the west edge is reached over about 320 um
# of trunk. On release_5's sign-off extraction at SS the latest register
# (362.7 ps, against the clock-tree report's 350) had 111 ps of wire delay on
# its way: 27.9 ps on the 158 um root net (mostly M6) and 43.0 ps on one
# level-5 net of 8 leaf buffers routed on M4 and M5 (108 and 90 um), at the
# minimum width of the tree's rule (double spacing only). The tree's inner
# nets, those whose every load is a buffer or inverter, carry little
# capacitance besides their wire and are few, so they are widened on M6 and
# M7, whose resistance at the minimum width is 11.9 and 12.5 ohm/um against
# 20.3 and 19.3 on M4 and M5 (the platform's layer values).
#
# The rule widens M6 and M7 only. M2 to M7 take rectangles only
# (LEF58_RECTONLY in the kit's technology file), and with twice the width on
# every layer the ECO's detailed routing in run trunk_trial_1 stood at 947
# violations after 10 iterations, 819 of them rect-only on M5. The width is
# an odd multiple of the minimum, since the deck bars even multiples on M6
# and M7 (M6.W.3, M7.W.3, 90 markers at twice the width in trunk_trial_1).
#
# clock_trunk_nets CLOCK MIN_WIRE_PS: the inner nets of the clock's tree
#   whose wire delay (latest load arrival less the driver's arrival, late
#   arrivals at the slow corner) is MIN_WIRE_PS or more, as {db_net ps} pairs.
# clock_trunk_route NETS NDR MIN_LAYER MAX_LAYER ?WIDTH_SCALE?: the nets get
#   the rule NDR (made where missing: WIDTH_SCALE times the minimum width on
#   MIN_LAYER and MAX_LAYER, three by default, the minimum width below them,
#   twice the spacing on every layer), the global router's layer range for
#   inner clock nets is set (the router applies it to clock nets that clock
#   no register), and each net is made anew under its name, so that
#   incremental global routing routes it again; returns the new nets. Called
#   after global_route -start_incremental.

proc clock_trunk_pin {iterm} {
  # (a database name escapes the brackets, so it serves as a pattern)
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    error "clock_trunk: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc clock_trunk_nets {clock_name min_wire_ps} {
  set found {}
  set inner 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    set all_buffers 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } elseif {[$iterm getIoType] eq "INPUT"} {
        if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          set all_buffers 0
          break
        }
        lappend loads $iterm
      }
    }
    if {!$all_buffers || $driver eq "" || ![llength $loads]} {
      continue
    }
    set driver_pin [clock_trunk_pin $driver]
    if {$clock_name ni [lmap clock [get_property $driver_pin clocks] {get_name $clock}]} {
      continue
    }
    incr inner
    set start [get_property $driver_pin arrival_max_rise]
    if {![string is double -strict $start]} {
      error "clock_trunk: no clock arrival at [get_full_name $driver_pin]"
    }
    set wire 0.0
    foreach load $loads {
      set arrival [get_property [clock_trunk_pin $load] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "clock_trunk: no clock arrival at a load of [$net getName]"
      }
      set wire [expr {max($wire, $arrival - $start)}]
    }
    if {$wire >= $min_wire_ps} {
      lappend found [list $net $wire]
    }
  }
  utl::info FLW 110 [format "clock_trunk: %s has %d inner nets, %d with %.0f ps or more of wire delay" \
    $clock_name $inner [llength $found] $min_wire_ps]
  return $found
}

proc clock_trunk_route {nets ndr_name min_layer max_layer {width_scale 3}} {
  set block [ord::get_db_block]
  set ndr [$block findNonDefaultRule $ndr_name]
  if {$ndr eq "NULL"} {
    create_ndr -name $ndr_name -width [list $min_layer *$width_scale $max_layer *$width_scale] -spacing *2
    set ndr [$block findNonDefaultRule $ndr_name]
    if {$ndr eq "NULL"} {
      error "clock_trunk: rule $ndr_name was not made"
    }
  }
  # The global router routes a net again only where its pins moved, so each
  # net is made anew under its own name, with its pins, rule and type.
  set renewed {}
  foreach net $nets {
    set name [$net getName]
    set fresh [odb::dbNet_create $block "${name}_trunk"]
    $fresh setSigType CLOCK
    $fresh setNonDefaultRule $ndr
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    lappend renewed $fresh
  }
  set_routing_layers -clock $min_layer-$max_layer
  utl::info FLW 112 "clock_trunk: [llength $renewed] nets given rule $ndr_name, to be routed again on $min_layer to $max_layer"
  return $renewed
}
