# Far-load split of clock leaves, on the routed tree with its extraction
#
# Sourced by the trunk stage (flow/trunk.tcl). In release_8 one core_clk leaf
# buffer (BUFx24 at 142.7, 34.2 um, 22 loads, 78 fF) drove five clock gates
# 40 to 45 um to its west over 51 to 54 ps of wire at SS, with 162 to 168 ps
# of slew at their clock pins, so that each gate took 109 ps against about
# 56 ps elsewhere and its registers were the tree's latest by 48 ps. The
# ECO's leaf split (flow/clock_eco.tcl) looks for a gap of 40 um between the
# loads, which this leaf does not have, and runs after the ECO's balancing.
#
# leaf_far_split CLOCK FAR_PS: every leaf of the clock's tree (a buffer whose
# loads are all register, gate or macro clock pins, besides the tree step's
# dummy loads, which stay with the buffer) whose slowest load has
# FAR_PS or more of wire delay (load arrival less the buffer's output
# arrival, late, at the slow corner) is split in two: the loads are parted
# in two groups by place (two-means, seeded with the load of the most wire
# delay and the load furthest from it), a clone of the buffer on the same
# input net drives the group of that slowest load from the group's centre,
# and the buffer moves to the centre of the other group. Every register keeps
# its number of stages. Returns the names of the new and the moved buffers.
# Called after
# global_route -start_incremental, so that the changed nets are routed
# again; the caller legalizes the new and moved buffers.

proc leaf_far_split_pin {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    error "leaf_far_split: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc leaf_far_split_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc leaf_far_split {clock_name far_ps} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  # Plan every split on the timing as extracted, before any net changes
  set plans {}
  set leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } elseif {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      continue
    }
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # A buffer or inverter load whose output drives nothing is a dummy load
    # of the tree step (clkload*), which stays with the buffer.
    set leaf 1
    set sinks {}
    foreach load $loads {
      set inst [$load getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set driven 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            set driven 1
          }
        }
        if {$driven} {
          set leaf 0
          break
        }
      } else {
        lappend sinks $load
      }
    }
    if {!$leaf || [llength $sinks] < 2} {
      continue
    }
    set loads $sinks
    set driver_pin [leaf_far_split_pin $driver]
    if {$clock_name ni [lmap clock [get_property $driver_pin clocks] {get_name $clock}]} {
      continue
    }
    incr leaves
    set start [get_property $driver_pin arrival_max_rise]
    if {![string is double -strict $start]} {
      error "leaf_far_split: no clock arrival at [get_full_name $driver_pin]"
    }
    set worst -1e9
    set worst_load ""
    foreach load $loads {
      set arrival [get_property [leaf_far_split_pin $load] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "leaf_far_split: no clock arrival at a load of [$net getName]"
      }
      if {$arrival - $start > $worst} {
        set worst [expr {$arrival - $start}]
        set worst_load $load
      }
    }
    if {$worst < $far_ps} {
      if {$worst >= $far_ps - 10} {
        utl::info FLW 116 [format "leaf_far_split: leaf %s of %d loads, slowest load %.1f ps of wire, left" \
          [$net getName] [llength $loads] $worst]
      }
      continue
    }
    # two-means by place
    set seed_a [leaf_far_split_centre [list $worst_load]]
    set seed_b $seed_a
    set furthest -1
    foreach load $loads {
      lassign [leaf_far_split_centre [list $load]] x y
      set distance [expr {hypot($x - [lindex $seed_a 0], $y - [lindex $seed_a 1])}]
      if {$distance > $furthest} {
        set furthest $distance
        set seed_b [list $x $y]
      }
    }
    set centres [list $seed_a $seed_b]
    for {set round 0} {$round < 20} {incr round} {
      set groups [list {} {}]
      foreach load $loads {
        lassign [leaf_far_split_centre [list $load]] x y
        set to_a [expr {hypot($x - [lindex $centres 0 0], $y - [lindex $centres 0 1])}]
        set to_b [expr {hypot($x - [lindex $centres 1 0], $y - [lindex $centres 1 1])}]
        set index [expr {$to_a <= $to_b ? 0 : 1}]
        lset groups $index [concat [lindex $groups $index] [list $load]]
      }
      if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
        break
      }
      set new_centres [list [leaf_far_split_centre [lindex $groups 0]] [leaf_far_split_centre [lindex $groups 1]]]
      if {$new_centres eq $centres} {
        break
      }
      set centres $new_centres
    }
    # the slowest load's group goes to the clone
    set far [lindex $groups 0]
    set near [lindex $groups 1]
    if {$worst_load ni $far} {
      lassign [list $near $far] far near
    }
    if {![llength $near] || ![llength $far]} {
      utl::info FLW 116 [format "leaf_far_split: leaf %s of %d loads, slowest load %.1f ps of wire, not parted" \
        [$net getName] [llength $loads] $worst]
      continue
    }
    lappend plans [list [$net getName] [[$driver getInst] getName] \
      [lmap load $far {list [[$load getInst] getName] [[$load getMTerm] getName]}] $worst [llength $loads]]
  }
  # Carry the plans out
  set moved {}
  set count 0
  foreach plan $plans {
    lassign $plan net_name driver_name far_pins worst load_count
    set driver [$block findInst $driver_name]
    set master [$driver getMaster]
    set input_net [[$driver findITerm A] getNet]
    set far {}
    foreach pair $far_pins {
      lappend far [[$block findInst [lindex $pair 0]] findITerm [lindex $pair 1]]
    }
    set near {}
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && $iterm ni $far} {
        lappend near $iterm
      }
    }
    set name leaf_far_$count
    set clone [odb::dbInst_create $block $master $name]
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType CLOCK
    foreach load $far {
      $load disconnect
      $load connect $clone_net
    }
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    lassign [leaf_far_split_centre $far] x y
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
    lassign [leaf_far_split_centre $near] x y
    $driver setLocation [expr {int($x)}] [expr {int($y)}]
    utl::info FLW 114 [format "leaf_far_split: leaf %s of %d loads, slowest load %.1f ps of wire, %d loads to %s" \
      $net_name $load_count $worst [llength $far] $name]
    lappend moved $name $driver_name
    incr count
  }
  utl::info FLW 115 [format "leaf_far_split: %s has %d leaves, %d with a load of %.0f ps or more of wire delay, split" \
    $clock_name $leaves $count $far_ps]
  return $moved
}
