# Clock-pin slew at TT, as sign-off reads it
#
# Sign-off holds every clock pin to 60 ps of slew at TT. OpenSTA's
# set_max_transition -clock_path is not checked at register clock pins (a
# probe on release_9's threshold-voltage database read 65.8 ps at TT at a
# register's clock pin with a 54 ps clock-path limit and no violation), so
# the pins are read one by one at the scene named CORNER: the clock's sinks
# as sign-off counts them, every register clock pin and every macro pin on a
# net of the database's clock type (release_9's sign-off read 18,764 pins,
# its sinks of the three clocks, and two over; the clock gates are cells of
# the tree to it: on release_9's electrical-stage extraction 415 sinks and
# gates read over 54 ps at TT, most of them gates, up to 97.7 ps).
#
# clock_pin_slew_over CORNER LIMIT_PS returns {pin slew_ps} pairs, worst
# first, of the pins over LIMIT_PS at the rise or fall transition.

proc clock_pin_slew_over {corner limit_ps} {
  set scenes [sta::find_scenes $corner]
  if {[llength $scenes] != 1} {
    error "clock_pin_slew: no scene $corner"
  }
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      # (a database name escapes the brackets, so it serves as a pattern)
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "clock_pin_slew: no timing pin $name"
      }
      dict set pins [get_full_name $pin] $pin
    }
  }
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  set over {}
  dict for {name pin} $pins {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        set text [$vertex slew_scenes_string $rf $scenes max 0 3]
        if {![string is double -strict $text]} {
          error "clock_pin_slew: slew of $name reads '$text'"
        }
        set worst [expr {max($worst, $text)}]
      }
    }
    if {$worst > $limit_ps} {
      lappend over [list $name $worst]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}
