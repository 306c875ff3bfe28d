# Threshold-voltage swaps on the ECO's routed database, with its routes kept
#
# After the ECO's detailed routing a few setup and slew misses are left
# (release_4: setup -19.36 ps at 11 endpoints, one enable pin 0.04 ps over
# the slew limit), because the ECO repaired the nets that it changed on
# placement estimates. A cell of the platform's R, L and SL flavours has one
# footprint: the three LEF macros differ only in the threshold-voltage implant
# shapes, so a swap of flavour moves no pin and needs no new route. This step
# swaps cells on the failing paths to a lower threshold, one flavour at a time,
# on the ECO's own extraction, keeps a swap only where it leaves every hold
# check through the cell at or above its floor, and writes the database with
# the same routes.
#
# Not swapped by the setup, hold and slew passes: clock-gate cells and every
# cell on a clock net (the tree's cells are set by the balancing and the
# macro clock steps below), registers, except that the hold pass slows the
# register that launches a hold path, and the hold buffers, except for
# slew: a hold buffer whose net is over the slew share takes a faster flavour
# of its HB cell where hold through it stays at the floor (in eco_trial_2
# hold buffers sized down for hold alone drove 19 pins over the limit).

source $::env(SCRIPTS_DIR)/load.tcl
# The typical corner beside the flow's two, for sign-off's clock-pin slew
# limit at TT (below); the slow and fast corners stay the worst for every
# other check of this step
set ::env(CORNERS) "$::env(CORNERS) typ"
set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_touchup.odb
set block [ord::get_db_block]

proc read_extraction {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_touchup.spef
  }
}

# The core_clk tree's threshold voltages again, on the routed extraction:
# the ECO balanced them on the extraction before its routing, and every net
# is routed again after it (in eco_trial_2 the mean arrival at the slow
# corner moved from 322.8 to 310.3 ps in that routing). Cells whose
# registers all lie more than 66 ps before the latest are slowed; no cell is
# made faster here. As in the ECO, the constraints are read first as before
# the tree (the balancing needs only the clocks) and again after it.
read_extraction
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_extraction
source flow/clock_vt.tcl
clock_vt_balance core_clk 66 0

# The constraints as after the tree, read with the extraction loaded, so
# that the port budgets count from the register that sign-off chooses on its
# own extraction (the register nearest the mean clock arrival, see
# flow/eco.tcl); the extraction is read again after them, since loads set
# after a read are not timed until it is repeated.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_extraction

proc report_state {label} {
  puts "eco_vt $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state before

# Setup target on the ECO's extraction, and the hold floor that no swap may
# cross: in release_4 the ECO's extraction and sign-off's agreed on setup to
# 0.04 ps (-19.36 and -19.4 ps), and sign-off's hold at FF was 6.7 ps below
# the ECO's (+4.5 and +11.2 ps). On release_4's ECO database this step
# brought setup from -19.36 to +10.12 ps with 42 swaps, hold unchanged.
set setup_target 10
set hold_floor 10
# The slew limit is the platform's Liberty max_transition (320 ps), held 5%
# below it, as the ECO's electrical repair holds it.
set slew_limit_ps 320
set slew_share 0.95

# Buffers that clock a macro alone
#
# The tree step hangs each macro clock pin on a buffer of its own beside the
# nearest leaf, one stage above the clock gates, and the ECO's balancing
# sets every tree cell to its fastest flavour and slows no cell above a
# macro clock pin, so the macros are the earliest core_clk sinks: on
# release_9's trunk-stage extraction the FIFO register files' core_clk pins
# stood at 245.9 to 274.7 ps at SS after the balancing, the registers at
# 275.6 to 342.0 ps (96.1 ps of skew over every sink against 80, 66.4 ps
# over the registers; run record release_9).
#
# macro_clock_vt CLOCK SKEW_PS SETUP_TARGET HOLD_FLOOR: each cell that
# drives one macro clock pin of the clock and nothing else takes the next
# slower flavour (SL to L, L to R), one step at a time, while that pin
# arrives more than SKEW_PS before the clock's latest sink at the slow
# corner. A step is kept only where the pin stays 1 ps or more below that
# latest sink, the worst hold slack at the macro's other input pins stays at
# HOLD_FLOOR or above (or does not fall where it stood below), and the worst
# setup slack through the macro's output pins stays at SETUP_TARGET or above
# (or does not fall), at any corner and in either mode. Returns the number of
# steps kept.

proc macro_clock_vt_worst {pins property} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc macro_clock_vt {clock_name skew_ps setup_target hold_floor} {
  set block [ord::get_db_block]
  # the clock's sinks: register and macro clock pins, clock gates aside
  set sinks {}
  set buffers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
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
    if {$driver eq ""} {
      continue
    }
    set driver_pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[llength $driver_pin] != 1 || $clock_name ni [lmap clock [get_property $driver_pin clocks] {get_name $clock}]} {
      continue
    }
    set macro_loads {}
    set other_loads 0
    foreach load $loads {
      set inst [$load getInst]
      set master [$inst getMaster]
      set pin [get_pins -quiet [$inst getName]/[[$load getMTerm] getName]]
      if {[llength $pin] != 1} {
        error "macro_clock_vt: no timing pin for [$inst getName]/[[$load getMTerm] getName]"
      }
      if {[$master isBlock]} {
        lappend macro_loads $load
        lappend sinks $pin
      } else {
        incr other_loads
        if {[get_property $pin is_clock] && ![regexp {^(ICG|BUF|INV|CKINV|HB)} [$master getName]]} {
          lappend sinks $pin
        }
      }
    }
    if {[llength $macro_loads] == 1 && $other_loads == 0 && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set load [lindex $macro_loads 0]
      lappend buffers [list [$driver getInst] [$load getInst] [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
    }
  }
  set latest -1e30
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "macro_clock_vt: no clock arrival at [get_full_name $pin]"
    }
    set latest [expr {max($latest, $arrival)}]
  }
  utl::info FLW 120 [format "macro_clock_vt: %s has %d sinks, latest %.1f ps at the slow corner, %d buffers that clock one macro pin" \
    $clock_name [llength $sinks] $latest [llength $buffers]]
  set kept 0
  foreach entry $buffers {
    lassign $entry driver macro clock_pin
    set cell [get_cells [$driver getName]]
    set macro_cell [get_cells [$macro getName]]
    set inputs {}
    foreach pin [get_pins -of_objects $macro_cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
    set outputs [get_pins -of_objects $macro_cell -filter "direction == output"]
    set start [get_property $clock_pin arrival_max_rise]
    while {1} {
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$arrival >= $latest - $skew_ps} {
        break
      }
      set master [get_property $cell ref_name]
      set twin [clock_vt_flavour $master slower]
      if {$twin eq ""} {
        break
      }
      set hold_before [macro_clock_vt_worst $inputs slack_min]
      set setup_before [macro_clock_vt_worst $outputs slack_max]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      set new_arrival [get_property $clock_pin arrival_max_rise]
      set hold_after [macro_clock_vt_worst $inputs slack_min]
      set setup_after [macro_clock_vt_worst $outputs slack_max]
      if {$new_arrival > $latest - 1.0 ||
          ($hold_after < $hold_floor && $hold_after < $hold_before) ||
          ($setup_after < $setup_target && $setup_after < $setup_before)} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        utl::info FLW 121 [format "macro_clock_vt: %s kept at %s: at %s the pin would arrive at %.1f ps, macro hold %.2f to %.2f ps, setup %.2f to %.2f ps" \
          [$driver getName] $master $twin $new_arrival $hold_before $hold_after $setup_before $setup_after]
        break
      }
      incr kept
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival != $start} {
      utl::info FLW 122 [format "macro_clock_vt: %s now %s, %s from %.1f to %.1f ps at the slow corner" \
        [$driver getName] [get_property $cell ref_name] [get_full_name $clock_pin] $start $arrival]
    }
  }
  utl::info FLW 123 "macro_clock_vt: $kept flavour steps kept"
  return $kept
}

macro_clock_vt core_clk 66 $setup_target $hold_floor
report_state macro_clock_vt


# Clock-pin slew at TT
#
# A slower flavour raises the slew at a tree cell's loads, and sign-off holds
# every clock pin to 60 ps at TT: after this step in release_9 it read
# 65.8 ps at the far register of a core_clk leaf. The driver of each clock
# pin over 57 ps at TT (95% of the limit; flow/clock_pin_slew.tcl) takes the
# next faster flavour, one step a round, until no pin is over or no driver
# has a faster flavour.
source flow/clock_pin_slew.tcl
set clock_slew_steps 0
for {set round 1} {$round <= 3} {incr round} {
  set over [clock_pin_slew_over typ 57]
  set drivers [dict create]
  foreach pair $over {
    set pin [sta::find_pin [lindex $pair 0]]
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
    }
  }
  set done 0
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
      set twin $stem[dict get {R L L SL} $flavour]
      if {[llength [get_lib_cells -quiet */$twin]]} {
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        incr done
      }
    }
  }
  incr clock_slew_steps $done
  utl::info FLW 138 [format "eco_vt: clock-pin slew round %d, %d pins over 57 ps at TT, %d drivers made faster" \
    $round [llength $over] $done]
  if {$done == 0} {
    break
  }
}
set over [clock_pin_slew_over typ 57]
utl::info FLW 139 "eco_vt: $clock_slew_steps flavour steps for clock-pin slew, [llength $over] clock pins left over 57 ps at TT[expr {[llength $over] ? ", worst [lindex $over 0]" : ""}]"

# The next lower threshold of a cell, or "" where there is none or the flow
# does not use it
proc faster_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  set twin $stem$next
  # the HB delay cells, which the ECO's hold repair may use (flow/eco.tcl)
  if {[regexp {^HB[0-9]xp67_} $twin] && [llength [get_lib_cells -quiet */$twin]]} {
    return $twin
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {![llength [get_lib_cells -quiet */$twin]]} {
    return ""
  }
  return $twin
}

proc swappable {inst_name {hold_buffers 0}} {
  if {![swappable_cell $inst_name $hold_buffers]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  return [expr {[faster_flavour [[$inst getMaster] getName]] ne ""}]
}
proc swappable_cell {inst_name {hold_buffers 0}} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || (!$hold_buffers && [regexp {^hold[0-9]+$} $inst_name])} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The worst hold slack through the cell's outputs, at any corner and mode
proc output_hold_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# One swap, kept only if hold through the cell stays at or above the floor,
# or does not fall where it already stood below it
proc try_swap {inst_name} {
  global hold_floor
  set cell [get_cells $inst_name]
  set master [get_property $cell ref_name]
  set twin [faster_flavour $master]
  set before [output_hold_slack $inst_name]
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  set after [output_hold_slack $inst_name]
  if {$after < $hold_floor && $after < $before} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    return 0
  }
  return 1
}

# Setup: on each path under the target, the slowest swappable cells first,
# until a quarter of their delays covers the shortfall
set swapped 0
set refused 0
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_target \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set worst [get_property [lindex $paths 0] slack]
  set chosen [dict create]
  foreach path $paths {
    set shortfall [expr {$setup_target - [get_property $path slack]}]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cells [get_cells -quiet -of_objects $pin]
      if {$previous ne "" && [llength $cells] == 1 && [get_property $pin direction] eq "output"} {
        set inst_name [get_full_name $cells]
        if {[swappable $inst_name]} {
          lappend stages [list $inst_name [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    set covered 0.0
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      if {$covered >= $shortfall} {
        break
      }
      lassign $stage inst_name delay
      dict set chosen $inst_name 1
      set covered [expr {$covered + 0.25 * $delay}]
    }
  }
  set path_count [llength $paths]
  unset paths
  set done 0
  foreach inst_name [dict keys $chosen] {
    if {[swappable $inst_name] && [try_swap $inst_name]} {
      incr done
    } else {
      incr refused
    }
  }
  incr swapped $done
  utl::info FLW 93 [format "eco_vt: round %d, %d paths under %+.1f ps, worst %+.2f ps, %d cells swapped" \
    $round $path_count $setup_target $worst $done]
  if {$done == 0} {
    break
  }
}

# Hold: on each path under the hold target, every swappable cell one flavour
# up (SL to L, L to R), kept only where hold through the cell rises and setup
# through it stays at the setup target or does not fall. In eco_trial_2 the
# ECO's repair left hold at +15.00 ps on its estimates and its extraction
# after routing read +2.89 ps, about 7 ps over sign-off's view at FF in
# release_4.
proc slower_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {R {} L R SL L} $flavour]
  if {$next eq "" || ![llength [get_lib_cells -quiet */$stem$next]]} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $stem$next]} {
      return ""
    }
  }
  return $stem$next
}
proc output_setup_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
proc try_slow {inst_name} {
  global setup_target
  set cell [get_cells $inst_name]
  set master [get_property $cell ref_name]
  set twin [slower_flavour $master]
  if {$twin eq ""} {
    return 0
  }
  set hold_before [output_hold_slack $inst_name]
  set setup_before [output_setup_slack $inst_name]
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  set hold_after [output_hold_slack $inst_name]
  set setup_after [output_setup_slack $inst_name]
  if {$hold_after <= $hold_before || ($setup_after < $setup_target && $setup_after < $setup_before)} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    return 0
  }
  return 1
}
# The launching register of a hold path is slowed too (L to R), since a scan
# path from a register's output through hold buffers to the next scan input
# holds no other cell that can be slowed (eco_trial_2's worst, +2.89 ps, is
# one). The register's footprint and clock pin stay; the swap is kept only
# where hold at its outputs rises and no pin of it, inputs included, falls
# under the targets where it stood above them. Sizing a scan register is not
# the resizer's choice of a new cell, so the flow's bar on SDF cells does not
# apply to it.
proc register_slower {master} {
  if {![regexp {^((DFF|SDF)[^_]*_ASAP7_75t_)(L|SL)$} $master -> stem kind flavour]} {
    return ""
  }
  set next [dict get {L R SL L} $flavour]
  if {![llength [get_lib_cells -quiet */$stem$next]]} {
    return ""
  }
  return $stem$next
}
proc data_pin_slacks {inst_name} {
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
    if {[get_property $pin is_clock]} {
      continue
    }
    foreach {property name} {slack_min hold slack_max setup} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6 && $value < [set $name]} {
        set $name $value
      }
    }
  }
  return [list $hold $setup]
}
proc try_slow_register {inst_name} {
  global setup_target hold_target
  set cell [get_cells $inst_name]
  set master [get_property $cell ref_name]
  set twin [register_slower $master]
  if {$twin eq ""} {
    return 0
  }
  set out_before [output_hold_slack $inst_name]
  lassign [data_pin_slacks $inst_name] hold_before setup_before
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  set out_after [output_hold_slack $inst_name]
  lassign [data_pin_slacks $inst_name] hold_after setup_after
  if {$out_after <= $out_before
      || ($hold_after < $hold_target && $hold_after < $hold_before && $hold_after < $out_after)
      || ($setup_after < $setup_target && $setup_after < $setup_before)} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    return 0
  }
  return 1
}
# Each swappable cell on a list of hold paths one flavour slower, then each
# path's launching register; returns the kept swaps as {cell master} pairs
# and the number of cells tried
proc slow_hold_paths {paths} {
  set chosen [dict create]
  set launchers [dict create]
  foreach path $paths {
    set start_cells [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $start_cells] == 1} {
      dict set launchers [get_full_name $start_cells] 1
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cells [get_cells -quiet -of_objects $pin]
      if {[llength $cells] == 1 && [get_property $pin direction] eq "output"} {
        set inst_name [get_full_name $cells]
        if {[swappable_cell $inst_name]} {
          dict set chosen $inst_name 1
        }
      }
    }
  }
  set swaps {}
  foreach inst_name [dict keys $chosen] {
    set master [get_property [get_cells $inst_name] ref_name]
    if {[try_slow $inst_name]} {
      lappend swaps [list $inst_name $master]
    }
  }
  foreach inst_name [dict keys $launchers] {
    set master [get_property [get_cells $inst_name] ref_name]
    if {[try_slow_register $inst_name]} {
      lappend swaps [list $inst_name $master]
    }
  }
  return [list $swaps [expr {[dict size $chosen] + [dict size $launchers]}]]
}

set hold_target 10

# The buffer above the early macro clock buffers
#
# On release_10's database the macro step above left the write FIFO register
# files of slices 0 and 2 at 260.9 and 260.7 ps at SS against the latest
# sink's 342.6 ps (81.9 ps of skew in the clock-tree report against 80):
# their own buffers' next flavour (L to R) adds 15.7 ps and takes their macro
# hold from 15.3 to 7.9 ps. Both buffers hang on one tree buffer with 14
# other macro clock buffers and leaf buffers, whose sinks all arrive at
# 311.3 ps or earlier; a probe on that database gave that buffer's next
# flavour (SL to L) 7.8 ps more at both pins and 74.2 ps of skew over every
# sink, with hold at three data pins of write FIFO slice 1 falling under
# 10 ps (10.6 to 8.1 ps at worst), each launched by a register straight
# through an inverter already in the slowest flavour.
#
# macro_clock_parent_vt CLOCK SKEW_PS HOLD_FLOOR: for each macro clock pin
# of the clock that arrives more than SKEW_PS before the clock's latest sink
# at the slow corner, the tree buffer that drives the pin's own buffer takes
# the next slower flavour, one step at a time. After a step, each data input
# pin of the registers and macros under that buffer with hold slack under
# HOLD_FLOOR gets the hold pass's repair below on its worst hold path (the
# path's cells and its launching register one flavour slower, each kept on
# that pass's terms), for up to three rounds. The step and its repairs are
# kept only where every sink under the buffer stays 1 ps or more below the
# latest sink, no input of the buffer or of its loads goes over 288 ps of
# slew that it was under, no clock pin under it goes over 57 ps at TT that
# it was under (see the clock-pin slew step above), the worst setup slack at
# the output pins of the registers and macros under it stays at the setup
# target or above (or does not fall), and the worst hold slack at their data
# input pins stays at HOLD_FLOOR or above (or does not fall where it stood
# below), at any corner and in either mode; otherwise all of them are undone.
# It runs after the setup pass and before the hold pass, which repairs what
# is left over the whole design. Returns the number of steps kept.

# The register and macro clock pins below a clock cell
proc clock_sinks_below {cell} {
  set pins {}
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $out]
    if {[llength $net] != 1} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      set master [[sta::sta_to_db_inst $load_cell] getMaster]
      if {![$master isBlock] && [regexp {^(ICG|BUF|INV|CKINV|HB)} [$master getName]]} {
        lappend pins {*}[clock_sinks_below $load_cell]
      } elseif {[$master isBlock] || [get_property $load is_clock]} {
        lappend pins $load
      }
    }
  }
  return $pins
}

# The data input pins and the output pins of the cells of a list of clock pins
proc sink_data_pins {clock_pins} {
  set inputs {}
  set outputs {}
  foreach clock_pin $clock_pins {
    set cell [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  return [list $inputs $outputs]
}

# The worst slew at a cell's inputs and at its loads, at any corner
proc load_input_slew {cell} {
  set worst [clock_vt_input_slew $cell]
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# The worst slew at TT over a list of clock pins, as the clock-pin slew step
# reads it
proc clock_pins_typ_slew {pins} {
  set names [dict create]
  foreach pin $pins {
    dict set names [get_full_name $pin] 1
  }
  set worst 0.0
  foreach pair [clock_pin_slew_over typ 0] {
    lassign $pair name slew
    if {[dict exists $names $name]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# The hold pass's repair on the worst hold path to each pin under the floor;
# returns the kept swaps as {cell master} pairs
proc repair_hold_at {pins hold_floor} {
  set names [dict create]
  foreach pin $pins {
    dict set names [get_full_name $pin] 1
  }
  set undo {}
  for {set round 1} {$round <= 3} {incr round} {
    # the design's hold paths under the floor, found as the hold pass finds
    # them, that end at one of the pins
    set paths {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_floor \
                    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      if {[dict exists $names [get_full_name [get_property $path endpoint]]]} {
        lappend paths $path
      }
    }
    lassign [slow_hold_paths $paths] swaps
    unset paths
    lappend undo {*}$swaps
    if {![llength $swaps]} {
      break
    }
  }
  return $undo
}

proc macro_clock_parent_vt {clock_name skew_ps hold_floor {slew_limit_ps 288} {clock_slew_ps 57}} {
  global setup_target
  set block [ord::get_db_block]
  set sinks {}
  set macro_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(ICG|BUF|INV|CKINV|HB)} [$master getName]]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1 || ![get_property $pin is_clock] ||
          $clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
      }
      lappend sinks $pin
      if {[$master isBlock]} {
        lappend macro_pins $pin
      }
    }
  }
  lassign [clock_vt_range $sinks] early late
  utl::info FLW 124 [format "macro_clock_parent_vt: %s has %d sinks, %d macro clock pins, arrivals %.1f to %.1f ps at the slow corner" \
    $clock_name [llength $sinks] [llength $macro_pins] $early $late]
  set kept 0
  set tried [dict create]
  foreach clock_pin $macro_pins {
    if {[get_property $clock_pin arrival_max_rise] >= $late - $skew_ps} {
      continue
    }
    # the pin's own buffer and the tree buffer above it
    set own [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $own] != 1} {
      continue
    }
    set own_in [get_pins -quiet -of_objects [get_cells -of_objects $own] -filter "direction == input"]
    if {[llength $own_in] != 1} {
      continue
    }
    set parent_out [get_pins -quiet -of_objects [get_nets -quiet -of_objects $own_in] -filter "direction == output"]
    if {[llength $parent_out] != 1} {
      continue
    }
    set parent [get_cells -of_objects $parent_out]
    set parent_name [get_full_name $parent]
    if {[dict exists $tried $parent_name] || ![regexp {^BUF} [get_property $parent ref_name]]} {
      continue
    }
    dict set tried $parent_name 1
    set below [clock_sinks_below $parent]
    lassign [sink_data_pins $below] inputs outputs
    while {1} {
      lassign [clock_vt_range $below] below_early below_late
      if {$below_early >= $late - $skew_ps} {
        break
      }
      set master [get_property $parent ref_name]
      set twin [clock_vt_flavour $master slower]
      if {$twin eq ""} {
        break
      }
      set hold_before [macro_clock_vt_worst $inputs slack_min]
      set setup_before [macro_clock_vt_worst $outputs slack_max]
      set slew_before [load_input_slew $parent]
      set clock_slew_before [clock_pins_typ_slew $below]
      replace_cell $parent [lindex [get_lib_cells */$twin] 0]
      lassign [clock_vt_range $below] new_early new_late
      set slew_after [load_input_slew $parent]
      set clock_slew_after [clock_pins_typ_slew $below]
      set undo {}
      if {$new_late <= $late - 1.0} {
        set undo [repair_hold_at $inputs $hold_floor]
      }
      set hold_after [macro_clock_vt_worst $inputs slack_min]
      set setup_after [macro_clock_vt_worst $outputs slack_max]
      if {$new_late > $late - 1.0 ||
          ($slew_after > $slew_limit_ps && $slew_after > $slew_before) ||
          ($clock_slew_after > $clock_slew_ps && $clock_slew_after > $clock_slew_before) ||
          ($setup_after < $setup_target && $setup_after < $setup_before) ||
          ($hold_after < $hold_floor && $hold_after < $hold_before)} {
        foreach swap [lreverse $undo] {
          lassign $swap inst_name inst_master
          replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$inst_master] 0]
        }
        replace_cell $parent [lindex [get_lib_cells */$master] 0]
        utl::info FLW 127 [format "macro_clock_parent_vt: %s kept at %s: at %s sinks below at %.1f to %.1f ps, hold %.2f to %.2f ps after %d repairs, setup %.2f to %.2f ps, slew %.1f to %.1f ps, clock-pin slew at TT %.1f to %.1f ps" \
          $parent_name $master $twin $new_early $new_late $hold_before $hold_after [llength $undo] $setup_before $setup_after $slew_before $slew_after $clock_slew_before $clock_slew_after]
        break
      }
      incr kept
      utl::info FLW 125 [format "macro_clock_parent_vt: %s now %s, %d sinks below at %.1f to %.1f ps (were %.1f to %.1f ps), hold %.2f to %.2f ps after %d repairs, setup %.2f to %.2f ps, clock-pin slew at TT %.1f to %.1f ps" \
        $parent_name $twin [llength $below] $new_early $new_late $below_early $below_late $hold_before $hold_after [llength $undo] $setup_before $setup_after $clock_slew_before $clock_slew_after]
      foreach swap $undo {
        lassign $swap inst_name inst_master
        utl::info FLW 126 "macro_clock_parent_vt: $inst_name from $inst_master to [get_property [get_cells $inst_name] ref_name] for hold"
      }
    }
  }
  lassign [clock_vt_range $sinks] early late
  utl::info FLW 128 [format "macro_clock_parent_vt: %d flavour steps kept, arrivals %.1f to %.1f ps at the slow corner (%.1f ps of skew)" \
    $kept $early $late [expr {$late - $early}]]
  return $kept
}

macro_clock_parent_vt core_clk 66 $hold_floor
report_worst_slack -max
report_worst_slack -min

set slowed 0
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_target \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set worst [get_property [lindex $paths 0] slack]
  set path_count [llength $paths]
  lassign [slow_hold_paths $paths] swaps candidates
  unset paths
  set done [llength $swaps]
  incr slowed $done
  utl::info FLW 96 [format "eco_vt: hold round %d, %d paths under %+.1f ps, worst %+.2f ps, %d of %d cells slowed" \
    $round $path_count $hold_target $worst $done $candidates]
  if {$done == 0} {
    break
  }
}
report_worst_slack -max
report_worst_slack -min

# Slew: the driver of every pin over the share of its limit, where it can be
# swapped. The share is applied as a design-wide transition limit for this
# session only (this step writes no constraints).
proc slew_violators {} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "eco_vt: report_check_types: $message"
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set_max_transition [expr {$slew_share * $slew_limit_ps}] [current_design]
set slew_swapped 0
set slew_left 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach pin [slew_violators] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set done 0
  foreach inst_name [dict keys $drivers] {
    if {[swappable $inst_name 1] && [try_swap $inst_name]} {
      incr done
    }
  }
  incr slew_swapped $done
  set slew_left [llength [slew_violators]]
  utl::info FLW 94 [format "eco_vt: slew round %d, %d drivers of pins over %.0f%% of the limit, %d swapped, %d pins left over it" \
    $round [dict size $drivers] [expr {100 * $slew_share}] $done $slew_left]
  if {$done == 0} {
    break
  }
}
utl::info FLW 95 "eco_vt: $swapped cells swapped for setup ($refused refused or not swappable), $slowed slowed for hold, $slew_swapped swapped for slew"

report_state after
# In eco_trial_2 this session's last report read -552.06 ps of setup after
# the swaps, while the finish stage's report on its own extraction and a
# second session on the same inputs read +10.07 ps; the worst path is
# printed so that a repeat can be read.
report_checks -path_delay max -fields {input_pins} -digits 2
write_db $::env(RESULTS_DIR)/5_route.odb
