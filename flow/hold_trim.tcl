# Hold buffers of the tree step given the smallest delay cell that serves,
# on extracted parasitics
#
# The tree step repairs hold on placement estimates of the tree, with whole
# delay cells where a few picoseconds are short, and most of its buffers
# leave more hold slack than the ECO needs once the tree is routed: on
# release_4's routed database 7,900 of 16,703 hold buffers would leave 5 to
# 15 ps with no buffer at all, and sign-off's hold-buffer report found 8.43%
# of standard-cell area, of 11.27%, needed by no hold check. Sourced by
# flow/eco.tcl with both modes' constraints and the routed design's
# extracted parasitics loaded, before the ECO's repair.
#
# Each hold buffer that meets HOLD_TRIM_MARGIN_PS at every corner is given
# the smallest of the platform's HB1 to HB4 delay cells (0.058 to 0.102 um2,
# the slowest flavour) that keeps the hold slack through it at that margin
# and the slew at its output and at every pin that it drives under
# HOLD_TRIM_SLEW_PS. In eco_trial_2, sized for hold alone, weak HB1 and HB2
# drivers left 19 pins up to 5.2 ps over the platform's 320 ps after routing.
# Buffers are not removed: a removed buffer leaves no pin at which to check
# the slack of the paths that it was on, and a trial on release_4's database
# that removed 867 buffers, each with 15 ps to spare on its own, left a
# macro data pin at -64 ps, where two removed buffers in different chains
# lay on one path.

set trim_margin $::env(HOLD_TRIM_MARGIN_PS)
set trim_slew $::env(HOLD_TRIM_SLEW_PS)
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

# Hold buffers of the resizer's hold repair, which names each one holdN
set trim_buffers [dict create]
foreach inst [$trim_block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set trim_buffers [$inst getName] $inst
  }
}
utl::info FLW 85 "hold_trim: [dict size $trim_buffers] hold buffers, of which those with at least $trim_margin ps of hold slack through them at every corner are sized, keeping slew under $trim_slew ps"

# The worst hold slack through a buffer, at any corner and mode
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
# The worst slew, at any corner, at a buffer's output and the pins it drives
proc trim_worst_slew {name} {
  set worst 0.0
  set out [get_pins $name/Y]
  set net [get_nets -quiet -of_objects $out]
  set pins [list $out]
  if {[llength $net] == 1} {
    lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "hold_trim: no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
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
    if {$slack eq "" || $slack < $trim_margin || [trim_worst_slew $name] > $trim_slew} {
      dict incr trim_step $name
      lappend short $name
    }
  }
  utl::info FLW 88 [format "hold_trim: size pass %d, %d buffers sized, %d under the hold margin or over the slew" $pass [llength $trim_moving] [llength $short]]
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
