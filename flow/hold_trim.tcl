# Removal of hold buffers that no hold check needs, on extracted parasitics
#
# The tree step repairs hold on placement estimates of the tree, and most of
# its buffers are needed by no hold check once the tree is routed: release_4's
# hold-buffer report found 8.43% of standard-cell area, of 11.27%, needed in
# neither mode at any corner. Sourced by flow/eco.tcl with both modes'
# constraints and the routed design's extracted parasitics loaded, before the
# ECO's repair, which buffers again what the removal leaves short.
#
# A buffer is removed when, at every corner, the worst hold slack through its
# output, less its own delay there, stays at least HOLD_TRIM_MARGIN_PS. Hold
# buffers in series are taken one at a time, with timing updated between
# rounds, since each one's slack counts the others' delay.

set trim_margin $::env(HOLD_TRIM_MARGIN_PS)
set trim_block [ord::get_db_block]

# Per clock and edge, the first figure of a report (the earliest arrival, or
# the hold slack) at one corner
proc trim_figures {pin scene command} {
  sta::redirect_string_begin
  set failed [catch {$command -scene $scene $pin} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "hold_trim: $command at $scene: $message"
  }
  set values [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) [\^v]\) r (\S+):\S+ f (\S+):\S+} $line -> clock rise fall]} {
      foreach edge {r f} value [list $rise $fall] {
        if {[string is double -strict $value] && abs($value) < 1e6} {
          dict set values $clock,$edge $value
        }
      }
    } elseif {[string trim $line] ne ""} {
      error "hold_trim: unparsed line of $command at $scene: $line"
    }
  }
  return $values
}

# The smallest hold margin that removing the buffer would leave at any
# corner, or "" where no hold check passes through it
proc trim_margin_left {name} {
  set left ""
  foreach scene [sta::scenes] {
    set slacks [trim_figures [get_pins $name/Y] $scene report_slack]
    set before [trim_figures [get_pins $name/A] $scene report_arrival]
    set after [trim_figures [get_pins $name/Y] $scene report_arrival]
    set delay 0.0
    dict for {key value} $after {
      if {[dict exists $before $key]} {
        set delay [expr {max($delay, $value - [dict get $before $key])}]
      }
    }
    foreach slack [dict values $slacks] {
      set value [expr {$slack - $delay}]
      if {$left eq "" || $value < $left} {
        set left $value
      }
    }
  }
  return $left
}

proc trim_area {insts} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  return $area
}

# One buffer out: its loads go to its input net, and it and its output net
# are deleted. A buffer that drives a port stays. (The resizer's
# remove_buffers, given instances, removed every buffer of the design in a
# trial on release_4's database.)
proc trim_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

# Hold buffers, and the groups of them that drive one another
set trim_buffers [dict create]
foreach inst [$trim_block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set trim_buffers [$inst getName] $inst
  }
}
set trim_group [dict create]
proc trim_find {name} {
  global trim_group
  while {[dict get $trim_group $name] ne $name} {
    set name [dict get $trim_group $name]
  }
  return $name
}
dict for {name inst} $trim_buffers {
  dict set trim_group $name $name
}
dict for {name inst} $trim_buffers {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [[$iterm getInst] getName]
    if {[$iterm getIoType] eq "INPUT" && [dict exists $trim_buffers $load]} {
      dict set trim_group [trim_find $load] [trim_find $name]
    }
  }
}
set trim_before_area [trim_area [dict values $trim_buffers]]
utl::info FLW 85 [format "hold_trim: %d hold buffers, %.1f um2, before removal" [dict size $trim_buffers] $trim_before_area]

# Rounds: in each, the removable buffer with the most margin left in each group
set trim_removed 0
set trim_removed_area 0.0
set trim_pending [dict keys $trim_buffers]
for {set round 1} {[llength $trim_pending]} {incr round} {
  set best [dict create]
  set kept {}
  foreach name $trim_pending {
    set left [trim_margin_left $name]
    if {$left ne "" && $left < $trim_margin} {
      continue
    }
    if {$left eq ""} {
      set left 1e6
    }
    lappend kept $name
    set group [trim_find $name]
    if {![dict exists $best $group] || [lindex [dict get $best $group] 1] < $left} {
      dict set best $group [list $name $left]
    }
  }
  if {![dict size $best]} {
    break
  }
  set chosen [dict create]
  foreach {group choice} $best {
    set name [lindex $choice 0]
    dict set chosen $name [trim_area [list [dict get $trim_buffers $name]]]
  }
  set count_before [llength [$trim_block getInsts]]
  set gone 0
  set area 0.0
  dict for {name buffer_area} $chosen {
    if {[trim_remove [dict get $trim_buffers $name]]} {
      incr gone
      set area [expr {$area + $buffer_area}]
    }
  }
  if {[llength [$trim_block getInsts]] != $count_before - $gone} {
    error "hold_trim: $gone buffers removed, but the design lost [expr {$count_before - [llength [$trim_block getInsts]]}] instances"
  }
  set still [lmap name $kept {expr {[$trim_block findInst $name] ne "NULL" ? $name : [continue]}}]
  incr trim_removed $gone
  set trim_removed_area [expr {$trim_removed_area + $area}]
  utl::info FLW 86 [format "hold_trim: round %d removed %d of %d chosen buffers, %.1f um2" $round $gone [dict size $chosen] $area]
  if {$gone == 0} {
    break
  }
  # Only buffers of a group that lost one can have lost slack
  set touched [dict keys $best]
  set trim_pending [lmap name $still {expr {[trim_find $name] in $touched ? $name : [continue]}}]
}
utl::info FLW 87 [format "hold_trim: %d hold buffers removed, %.1f um2 of %.1f, with at least %.1f ps of hold slack left at every corner" \
  $trim_removed $trim_removed_area $trim_before_area $trim_margin]

# Smaller delay cells
# The hold repair adds a whole delay cell where a few picoseconds are short,
# and most of the remaining buffers leave more slack than the margin: on
# release_4's routed database 7,900 of 16,703 would leave 5 to 15 ps with no
# buffer at all. Each remaining hold buffer is given the smallest of the
# platform's HB1 to HB4 delay cells (0.058 to 0.102 um2, the slowest
# flavour) that keeps the hold slack through it at the margin at every
# corner, tried from the smallest up; a cell that no smaller one serves
# stays.
proc trim_worst_slack {name} {
  set worst ""
  foreach scene [sta::scenes] {
    foreach slack [dict values [trim_figures [get_pins $name/Y] $scene report_slack]] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set trim_units [expr {double([$trim_block getDbUnitsPerMicron])}]
set trim_sizes {}
foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
  if {$master eq "NULL" || ![llength [get_lib_cells -quiet */${size}_ASAP7_75t_R]]} {
    error "hold_trim: no cell ${size}_ASAP7_75t_R"
  }
  lappend trim_sizes [list ${size}_ASAP7_75t_R [expr {[$master getWidth] * [$master getHeight] / $trim_units / $trim_units}]]
}
proc trim_cell_area {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
}

# Every buffer that meets the margin starts at the smallest cell; in each
# pass, those that fall under the margin take the next size up, until each
# meets it or is back at its own cell. A larger cell only adds delay, so no
# pass takes slack from a buffer that met the margin in the one before.
set trim_original [dict create]
set trim_area_before 0.0
foreach name [dict keys $trim_buffers] {
  if {[$trim_block findInst $name] eq "NULL"} {
    continue
  }
  set slack [trim_worst_slack $name]
  if {$slack eq "" || $slack < $trim_margin} {
    continue
  }
  dict set trim_original $name [list [[[$trim_block findInst $name] getMaster] getName] [trim_cell_area $name]]
}
set trim_step [dict create]
dict for {name original} $trim_original {
  set trim_area_before [expr {$trim_area_before + [lindex $original 1]}]
  dict set trim_step $name 0
}
set trim_moving [dict keys $trim_original]
for {set pass 0} {[llength $trim_moving]} {incr pass} {
  foreach name $trim_moving {
    lassign [dict get $trim_original $name] original_master original_area
    set step [dict get $trim_step $name]
    lassign [lindex $trim_sizes $step] size_master size_area
    if {$step >= [llength $trim_sizes] || $size_area >= $original_area - 1e-6} {
      set size_master $original_master
      dict set trim_step $name [llength $trim_sizes]
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$size_master] 0]
  }
  set short {}
  foreach name $trim_moving {
    if {[dict get $trim_step $name] >= [llength $trim_sizes]} {
      continue
    }
    set slack [trim_worst_slack $name]
    if {$slack eq "" || $slack < $trim_margin} {
      dict incr trim_step $name
      lappend short $name
    }
  }
  utl::info FLW 88 [format "hold_trim: size pass %d, %d buffers sized, %d under the margin" $pass [llength $trim_moving] [llength $short]]
  set trim_moving $short
}
set trim_area_after 0.0
set trim_resized 0
dict for {name original} $trim_original {
  set trim_area_after [expr {$trim_area_after + [trim_cell_area $name]}]
  if {[[[$trim_block findInst $name] getMaster] getName] ne [lindex $original 0]} {
    incr trim_resized
  }
}
utl::info FLW 84 [format "hold_trim: %d hold buffers given a smaller delay cell, %.1f um2 to %.1f um2" \
  $trim_resized $trim_area_before $trim_area_after]
