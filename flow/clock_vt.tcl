# Threshold-voltage balancing of a clock tree, with no cell moved
#
# The core_clk tree reaches its registers over branches of different depth
# and wire: in eco_trial_2 the registers' arrivals at the slow corner ran
# from 279.6 to 400.7 ps (121.2 ps of skew against 80), gated branches one
# stage deeper than free ones. A tree cell of the platform's R, L and SL
# flavours has one footprint, so its flavour can change on a routed database
# without a new route, and R is about 40% slower than SL: on eco_trial_2's
# database the whole core tree in SL gave 251.8 to 361.0 ps and in R 361.9
# to 512.9 ps.
#
# clock_vt_balance CLOCK SKEW_PS SPEED_FIRST:
# - with SPEED_FIRST, every cell of the tree takes its fastest flavour (SL),
#   which lowers the latest arrival (and every arrival below a shared cell
#   alike);
# - then, from the root down, each cell whose registers all lie early
#   (its earliest more than SKEW_PS below the latest sink of the clock, at
#   the slow or at the fast corner) takes the next slower flavour (SL to L,
#   L to R), kept only where its own latest register stays 1 ps or more
#   below the latest sink at both corners, so that the insertion delay does
#   not grow, and where no input pin of the cell goes over 288 ps of slew
#   (90% of the platform's 320) that it was under; passes repeat until none
#   is slowed.
# Tree cells are the drivers of the clock's nets: buffers and clock-gate
# clones. Cells above a macro clock pin are not slowed: the staging
# memories' clock arrival is set by the tree step for their read and write
# paths. The macro clock pins are sinks like the registers. In release_5 the
# balancing judged the slow corner alone and the registers alone, and the
# clock-tree report read 79.5 ps of register skew at FF and 86.0 ps at SS
# with the macros.

# Sourced by flow/eco.tcl before its repair, which then repairs the paths that
# the new arrivals change, and by flow/eco_vt.tcl without SPEED_FIRST on the
# routed extraction.

proc clock_vt_flavour {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  if {$step eq "fastest"} {
    set next SL
  } else {
    set next [dict get {R {} L R SL L} $flavour]
  }
  if {$next eq "" || $next eq $flavour || ![llength [get_lib_cells -quiet */$stem$next]]} {
    return ""
  }
  return $stem$next
}

# The earliest and latest arrival over a pin list, at the slow corner (late
# arrivals) and at the fast corner (early arrivals, the least over the
# corners loaded). The early derate puts the fast corner's early arrivals
# 0.95 / 1.05 below its late ones, which the clock-tree report reads, so a
# gap between them stands for 1.05 / 0.95 times as much there.
set ::clock_vt_fast_scale [expr {1.05 / 0.95}]
proc clock_vt_range {pins} {
  set early 1e30
  set late -1e30
  set early_fast 1e30
  set late_fast -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set arrival_fast [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival] || ![string is double -strict $arrival_fast]} {
      error "clock_vt: no clock arrival at [get_full_name $pin]"
    }
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
    set early_fast [expr {min($early_fast, $arrival_fast * $::clock_vt_fast_scale)}]
    set late_fast [expr {max($late_fast, $arrival_fast * $::clock_vt_fast_scale)}]
  }
  return [list $early $late $early_fast $late_fast]
}

# The worst slew, at any corner, at a cell's input pins; a flavour's input
# capacitance differs a little, and an enable net that drives three clock
# gates rose by 19 ps (to 339 ps) when all three were slowed in a trial
proc clock_vt_input_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc clock_vt_balance {clock_name skew_ps speed_first {slew_limit_ps 288}} {
  # the tree: STA cell objects by name, children and sinks of each
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      # (a database name escapes the brackets, so it serves as a pattern)
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1} {
        error "clock_vt: no timing pin for [[$iterm getInst] getName]"
      }
      if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  set children [dict create]
  set registers [dict create]
  set macros [dict create]
  set parent [dict create]
  dict for {name cell} $cells {
    dict set children $name {}
    dict set registers $name {}
    dict set macros $name {}
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $out]
      if {[llength $net] != 1} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_cell [get_cells -of_objects $load]
        set load_name [get_full_name $load_cell]
        if {[dict exists $cells $load_name]} {
          dict lappend children $name $load_name
          dict set parent $load_name $name
        } elseif {[[[sta::sta_to_db_inst $load_cell] getMaster] isBlock]} {
          dict lappend macros $name $load
        } elseif {[get_property $load is_clock]} {
          dict lappend registers $name $load
        }
      }
    }
  }
  # sinks under each cell, depth of each cell, frozen cells above macros
  set under [dict create]
  set under_macros [dict create]
  set depth [dict create]
  proc clock_vt_collect {name children registers macros} {
    set regs [dict get $registers $name]
    set mems [dict get $macros $name]
    foreach child [dict get $children $name] {
      lassign [clock_vt_collect $child $children $registers $macros] child_regs child_mems
      lappend regs {*}$child_regs
      lappend mems {*}$child_mems
    }
    return [list $regs $mems]
  }
  set roots {}
  dict for {name cell} $cells {
    if {![dict exists $parent $name]} {
      lappend roots $name
    }
    lassign [clock_vt_collect $name $children $registers $macros] regs mems
    dict set under $name $regs
    dict set under_macros $name $mems
    set level 0
    set up $name
    while {[dict exists $parent $up]} {
      set up [dict get $parent $up]
      incr level
    }
    dict set depth $name $level
  }
  set all_registers {}
  set all_macros {}
  foreach root $roots {
    lappend all_registers {*}[dict get $under $root]
    lappend all_macros {*}[dict get $under_macros $root]
  }
  set order [lsort -command [list apply {{depth a b} {expr {[dict get $depth $a] - [dict get $depth $b]}}} $depth] [dict keys $cells]]
  set free {}
  foreach name $order {
    if {![llength [dict get $under_macros $name]]} {
      lappend free $name
    }
  }
  set all_sinks [concat $all_registers $all_macros]
  lassign [clock_vt_range $all_sinks] early late early_fast late_fast
  utl::info FLW 100 [format "clock_vt: %s tree of %d cells (%d above no macro), %d registers, %d macro clock pins, arrivals %.1f to %.1f ps (fast corner %.1f to %.1f ps)" \
    $clock_name [dict size $cells] [llength $free] [llength $all_registers] [llength $all_macros] $early $late $early_fast $late_fast]

  set sped 0
  if {$speed_first} {
    foreach name $order {
      set cell [dict get $cells $name]
      set twin [clock_vt_flavour [get_property $cell ref_name] fastest]
      if {$twin ne ""} {
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        incr sped
      }
    }
    lassign [clock_vt_range $all_sinks] early late early_fast late_fast
    utl::info FLW 101 [format "clock_vt: %d cells to the fastest flavour, arrivals %.1f to %.1f ps (fast corner %.1f to %.1f ps)" \
      $sped $early $late $early_fast $late_fast]
  }

  set slowed 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    lassign [clock_vt_range $all_sinks] early late early_fast late_fast
    set floor [expr {$late - $skew_ps}]
    set floor_fast [expr {$late_fast - $skew_ps}]
    set done 0
    foreach name $free {
      set regs [dict get $under $name]
      if {![llength $regs]} {
        continue
      }
      lassign [clock_vt_range $regs] cell_early cell_late cell_early_fast cell_late_fast
      if {$cell_early >= $floor && $cell_early_fast >= $floor_fast} {
        continue
      }
      if {$cell_late > $late - 2.0 || $cell_late_fast > $late_fast - 2.0} {
        continue
      }
      set cell [dict get $cells $name]
      set master [get_property $cell ref_name]
      set twin [clock_vt_flavour $master slower]
      if {$twin eq ""} {
        continue
      }
      set slew_before [clock_vt_input_slew $cell]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      lassign [clock_vt_range $regs] new_early new_late new_early_fast new_late_fast
      set slew_after [clock_vt_input_slew $cell]
      if {$new_late > $late - 1.0 || $new_late_fast > $late_fast - 1.0 || ($slew_after > $slew_limit_ps && $slew_after > $slew_before)} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr done
    }
    incr slowed $done
    lassign [clock_vt_range $all_sinks] early late early_fast late_fast
    utl::info FLW 102 [format "clock_vt: pass %d, %d cells slowed, sink arrivals %.1f to %.1f ps (%.1f ps of skew), fast corner %.1f to %.1f ps (%.1f ps)" \
      $pass $done $early $late [expr {$late - $early}] $early_fast $late_fast [expr {$late_fast - $early_fast}]]
    if {!$done} {
      break
    }
  }
  return [list $sped $slowed]
}
