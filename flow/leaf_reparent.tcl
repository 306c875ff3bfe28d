# Late core_clk leaves and long-wire buffers onto a nearer branch
#
# The tree builder balances the number of leaves under each branch, so a
# leaf or long-wire buffer in a corner with few registers can hang from a
# branch far across the die. On release_7's placement a long-wire buffer fed
# from a branch at x 107 um drove three leaves at x 253 to 276 um, one fed from
# x 142 um drove fifteen leaves at x 160 to 276 um, and three more in the
# south-west were fed from 60 to 160 um away, while branches of the other
# core_clk tree stood 20 to 45 um from their loads; their registers were the
# latest of the tree.
#
# Each leaf fed by a branch buffer, and each long-wire buffer, whose leaves'
# clock inputs arrive more than 20 ps after the median leaf input of the
# core_clk trees (slow corner, placement estimates) may move onto another
# branch buffer of either tree with fewer than 16 loads, within 60 um of its
# loads and at least 20 um nearer to them than its driver, so that a move
# only ever shortens the tree's wire. The move is taken to shift the leaves'
# arrival by the difference of the two branches' output arrivals plus 0.5 ps
# for each micron of wire it adds or saves between branch and loads, a linear
# stand-in for the wire's delay on these estimates. The branch that brings
# the leaves nearest the median is taken if it brings them at least 10 ps
# nearer. A buffer left without loads is removed. flow/branch_move.tcl then
# places the moved cells and their new drivers at their loads' centre.

proc pin_arrival {inst pin} {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

proc tree_output_net {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    return "NULL"
  }
  return [$output getNet]
}

proc tree_loads {inst} {
  set loads {}
  set net [tree_output_net $inst]
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc tree_driver {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc load_centre {inst} {
  set sum_x 0
  set sum_y 0
  set loads [tree_loads $inst]
  foreach load $loads {
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $loads] == 0} {
    return [$inst getLocation]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

proc manhattan_um {a b dbu} {
  return [expr {double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $dbu}]
}

# The step runs in a procedure of its own, since the clock-tree step's script
# sources it at global level beside variables of its own.
proc leaf_reparent {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reparent_fanout 16
  set reparent_late 20.0
  set reparent_gain 10.0
  set reparent_ps_per_um 0.5
  set reparent_reach 60.0
  set reparent_shorter 20.0

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Buffers of the core_clk trees, from the root buffer down
  set tree_buffers {}
  set seen [dict create]
  set pending [list [$block findNet core_clk_root]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
        continue
      }
      set output [tree_output_net $inst]
      if {$output eq "NULL"} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend tree_buffers $inst
      lappend pending $output
    }
  }

  # Branches, leaves and the median leaf input
  set branches {}
  set leaf_inputs {}
  foreach inst $tree_buffers {
    set name [$inst getName]
    if {[regexp {^clkbuf_[0-9]+_} $name]} {
      lappend branches $inst
      set fanout($name) [llength [tree_loads $inst]]
      set branch_arrival($name) [pin_arrival $inst Y]
    } elseif {[string match clkbuf_leaf_* $name]} {
      lappend leaf_inputs [pin_arrival $inst A]
    }
  }
  set leaf_inputs [lsort -real $leaf_inputs]
  set median [lindex $leaf_inputs [expr {[llength $leaf_inputs] / 2}]]

  # Movable cells: long-wire buffers that drive only leaves (and the macro
  # clock buffers hung beside them), and leaves fed by a branch. Their lateness is that of the latest leaf input they carry.
  set movable {}
  foreach inst $tree_buffers {
    set name [$inst getName]
    set driver [tree_driver $inst]
    if {$driver eq "" || ![regexp {^clkbuf_[0-9]+_} [$driver getName]]} {
      continue
    }
    if {[regexp {^wire[0-9]+$} $name]} {
      set late ""
      foreach load [tree_loads $inst] {
        if {[regexp {^(clkbuf_[0-9]+_|wire[0-9]+$)} [$load getName]]} {
          set late ""
          break
        }
        set arrival [pin_arrival $load A]
        if {$late eq "" || $arrival > $late} {
          set late $arrival
        }
      }
      set target [load_centre $inst]
    } elseif {[string match clkbuf_leaf_* $name]} {
      set late [pin_arrival $inst A]
      set target [$inst getLocation]
    } else {
      continue
    }
    if {$late ne "" && $late > $median + $reparent_late} {
      lappend movable [list $late $inst $driver $target]
    }
  }

  # The latest first, on the arrivals before any move
  set reparented 0
  set removed 0
  foreach entry [lsort -real -decreasing -index 0 $movable] {
    lassign $entry late inst driver target
    set base_distance [manhattan_um [$driver getLocation] $target $dbu]
    set base [expr {$branch_arrival([$driver getName]) + $reparent_ps_per_um * $base_distance}]
    set best ""
    set best_error [expr {abs($late - $median) - $reparent_gain}]
    foreach branch $branches {
      if {$branch eq $driver || $fanout([$branch getName]) >= $reparent_fanout} {
        continue
      }
      set distance [manhattan_um [$branch getLocation] $target $dbu]
      if {$distance > $reparent_reach || $distance > $base_distance - $reparent_shorter} {
        continue
      }
      set moved [expr {$branch_arrival([$branch getName]) + $reparent_ps_per_um * $distance}]
      set error [expr {abs($late - $base + $moved - $median)}]
      if {$error < $best_error} {
        set best $branch
        set best_error $error
        set best_shift [expr {$moved - $base}]
      }
    }
    if {$best eq ""} {
      continue
    }
    set input [$inst findITerm A]
    $input disconnect
    $input connect [tree_output_net $best]
    incr fanout([$best getName])
    incr fanout([$driver getName]) -1
    incr reparented
    utl::info FLW 86 [format "leaf_reparent: %s from %s to %s, leaves %.1f ps, shift %.1f ps (median %.1f ps)" \
      [$inst getName] [$driver getName] [$best getName] $late $best_shift $median]
    # a branch with no load left comes off
    if {$fanout([$driver getName]) == 0} {
      set net [tree_output_net $driver]
      [$driver findITerm A] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set branches [lsearch -all -inline -not -exact $branches $driver]
      incr removed
    }
  }
  utl::info FLW 87 "leaf_reparent: $reparented core_clk cells moved onto another branch, $removed empty branches removed"
}

leaf_reparent
