#!/usr/bin/env tclsh
# Hold-buffer area by clock domain, mode and corner

set limit_pct 10.0
set corners {SS TT FF}
set modes {func shift}

# shell side
# Each mode and corner gets its own OpenROAD session, with only that corner's
# Liberty loaded. Each session lists every hold buffer with its domain and
# whether that mode's hold check at that corner needs it, and the figures
# across modes and corners are summed here.
if {[info commands ord::get_db] eq ""} {
  set script [file normalize [info script]]
  cd [file dirname [file dirname $script]]
  array set option {
    --db build/flow/results/asap7/tailwind_rve/base/6_final.odb
    --sdc constraints/func.sdc
    --shift-sdc constraints/shift.sdc
    --spef ""
    --timeout 1800
    --log build/checks/hold_buffers
    --selftest 0
  }
  for {set index 0} {$index < [llength $argv]} {incr index} {
    set name [lindex $argv $index]
    if {$name eq "--selftest"} {
      set option(--selftest) 1
    } elseif {[info exists option($name)] && $index + 1 < [llength $argv]} {
      incr index
      set option($name) [lindex $argv $index]
    } else {
      puts "usage: [file tail $script] \[--db ODB\] \[--sdc SDC\] \[--shift-sdc SDC\] \[--spef PATTERN\] \[--timeout SECONDS\] \[--log PREFIX\] \[--selftest\]"
      puts FAIL
      exit 2
    }
  }
  set env(CHECK_DB) $option(--db)
  set env(CHECK_SPEF) $option(--spef)
  set env(CHECK_SELFTEST) $option(--selftest)
  if {![info exists env(FLOW_HOME)]} {
    puts "error: FLOW_HOME is not set"
    puts FAIL
    exit 1
  }
  file mkdir [file dirname $option(--log)]

  set failed 0
  set printed {}
  foreach mode $modes {
    set env(CHECK_MODE) $mode
    set env(CHECK_SDC) [expr {$mode eq "func" ? $option(--sdc) : $option(--shift-sdc)}]
    foreach corner $corners {
      set env(CHECK_CORNER) $corner
      set env(CHECK_LIST) $option(--log).$mode.[string tolower $corner].buffers
      file delete $env(CHECK_LIST)
      set log_name $option(--log).$mode.[string tolower $corner].log
      set log [open $log_name w]
      set pipe [open |[list timeout $option(--timeout) openroad -exit -no_init -no_splash -threads 2 $script 2>@1] r]
      set verdict ""
      while {[gets $pipe line] >= 0} {
        puts $log $line
        if {[regexp {^SESSION \S+ \S+ (PASS|FAIL)$} $line -> verdict]} {
          continue
        }
        if {[regexp {^(FIGURE|MISS|note:|error:|\[ERROR)} $line] && $line ni $printed} {
          puts $line
          lappend printed $line
        }
      }
      if {[catch {close $pipe}]} {
        if {$verdict eq ""} {
          puts "error: OpenROAD in $mode at $corner crashed or timed out (log $log_name)"
        }
        set failed 1
      }
      close $log
      if {$verdict ne "PASS"} {
        set failed 1
      }
    }
  }
  if {$failed} {
    puts FAIL
    exit 1
  }

  # buffer name -> area, domain, and the mode and corner sessions that need it
  set area [dict create]
  set domain [dict create]
  set needed [dict create]
  set cell_area 0.0
  foreach mode $modes {
    foreach corner $corners {
      set input [open $option(--log).$mode.[string tolower $corner].buffers r]
      while {[gets $input line] >= 0} {
        if {[lindex $line 0] eq "standard_cell_area"} {
          set cell_area [lindex $line 1]
          continue
        }
        lassign $line name buffer_area buffer_domain need
        dict set area $name $buffer_area
        if {$mode eq "func"} {
          dict set domain $name $buffer_domain
        }
        if {$need} {
          dict lappend needed $name $mode/$corner
        }
      }
      close $input
    }
  }

  proc report {key names} {
    global area cell_area
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [dict get $area $name]}]
    }
    puts "FIGURE hold_buffers_$key [llength $names]"
    puts [format "FIGURE hold_buffer_area_%s_um2 %.2f" $key $sum]
    puts [format "FIGURE hold_buffer_share_%s_pct %.2f" $key [expr {100.0 * $sum / $cell_area}]]
    return $sum
  }

  # as placed, by domain
  set all [dict keys $area]
  set placed_area 0.0
  foreach name $all {
    set placed_area [expr {$placed_area + [dict get $area $name]}]
  }
  puts "FIGURE hold_buffers [llength $all]"
  puts [format "FIGURE hold_buffer_area_um2 %.2f" $placed_area]
  puts [format "FIGURE hold_standard_cell_area_um2 %.1f" $cell_area]
  set share_pct [expr {$cell_area > 0 ? 100.0 * $placed_area / $cell_area : 0}]
  puts [format "FIGURE hold_buffer_share_pct %.2f" $share_pct]
  foreach name [lsort -unique [dict values $domain]] {
    report $name [lmap buffer $all {expr {[dict get $domain $buffer] eq $name ? $buffer : [continue]}}]
  }

  # needed by each corner, over both modes, and by each mode at each corner
  foreach corner $corners {
    set by_corner {}
    foreach mode $modes {
      set by_mode [lmap buffer [dict keys $needed] {expr {"$mode/$corner" in [dict get $needed $buffer] ? $buffer : [continue]}}]
      report needed_${mode}_[string tolower $corner] $by_mode
      lappend by_corner {*}$by_mode
    }
    report needed_[string tolower $corner] [lsort -unique $by_corner]
  }

  # by mode: needed only in shift, only in func, in both, or by no hold check
  set only_shift {}
  set only_func {}
  set both {}
  set unneeded {}
  foreach name $all {
    set sessions [expr {[dict exists $needed $name] ? [dict get $needed $name] : {}}]
    set in_func [llength [lsearch -all -glob $sessions func/*]]
    set in_shift [llength [lsearch -all -glob $sessions shift/*]]
    if {$in_func && $in_shift} {
      lappend both $name
    } elseif {$in_shift} {
      lappend only_shift $name
    } elseif {$in_func} {
      lappend only_func $name
    } else {
      lappend unneeded $name
    }
  }
  report shift_only $only_shift
  report func_only $only_func
  report both_modes $both
  report unneeded $unneeded

  if {$share_pct > $limit_pct} {
    puts [format "MISS hold_buffer_share_pct %.2f over %.0f" $share_pct $limit_pct]
    puts FAIL
    exit 1
  }
  puts PASS
  exit 0
}

# OpenROAD side, one mode at one corner
set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
set platform $env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] views libraries.tcl]

if {[catch {

  read_corner_libraries $corner

  # design
  if {$env(CHECK_SELFTEST)} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_32x46.lef
    read_verilog tests/cases/checks_small.v
    link_design checks_small
    read_sdc tests/cases/checks_small.sdc
  } else {
    read_db $env(CHECK_DB)
    set ::clock_tree_built 1
    read_sdc $env(CHECK_SDC)
  }
  set_propagated_clock [all_clocks]

  # every cell needs a timing view
  set block [ord::get_db_block]
  set masters [dict create]
  set placed 0
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [[$inst getMaster] getType]
    if {[$inst isPlaced]} {
      set placed 1
    }
  }
  dict for {master type} $masters {
    if {[string match CORE_SPACER $type] || [string match CORE_WELLTAP $type] || [string match ENDCAP* $type]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      error "no Liberty cell for $master"
    }
  }

  # wires from extraction where a routed database has it, else from placement
  # (a SPEF pattern names the corner as {corner}, for example SS)
  if {$env(CHECK_SPEF) ne ""} {
    set spef [string map [list "{corner}" $corner] $env(CHECK_SPEF)]
    if {![file exists $spef]} {
      error "no parasitics file $spef"
    }
    read_spef $spef
  } elseif {$placed} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  } else {
    puts "note: cells are not placed, so wires have no parasitics"
  }

  set square_microns [expr {double([$block getDbUnitsPerMicron]) * [$block getDbUnitsPerMicron]}]

  # standard-cell area, physical cells and macros aside
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $square_microns}]
  }
  if {$cell_area == 0} {
    error "the database holds no standard cell"
  }

  # The resizer names every buffer that repair_timing -hold inserts holdN.
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      if {![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
        error "[$inst getName] ([[$inst getMaster] getName]) is not a buffer"
      }
      lappend buffers $inst
    }
  }
  if {![llength $buffers]} {
    puts "note: no instance is named holdN, so no hold repair has run on this database"
  }

  # Domain of the register or macro that the buffer's chain ends on, found
  # forward through buffers and inverters (a path search for each of
  # thousands of buffers took over half an hour a corner). Shift mode has one
  # clock, so domains are read in functional mode only.
  proc buffer_domain {inst} {
    set domain unconstrained
    set pending [list [[$inst findITerm Y] getNet]]
    for {set step 0} {$step < 64 && [llength $pending] && $domain eq "unconstrained"} {incr step} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
          lappend pending [[$load findITerm Y] getNet]
          continue
        }
        foreach clock_pin [get_pins -quiet -of_objects [get_cells [$load getName]] -filter "is_clock == 1"] {
          foreach clock [get_property $clock_pin clocks] {
            set domain [get_name $clock]
          }
        }
        if {$domain ne "unconstrained"} {
          break
        }
      }
    }
    return $domain
  }

  # Need at this corner
  # A chain of hold buffers in series (one buffer feeding only the next) is
  # taken as a whole. With S the hold slack at the chain's output and D the
  # sum of its buffers' earliest delays, removing the chain would leave S - D.
  # When that is negative, the first ceil((D - S) / (D / n)) of its n buffers
  # are counted as needed. The change of load on removal is neglected.
  proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
    return $value
  }
  proc earliest {pin} {
    set values {}
    foreach property {arrival_min_rise arrival_min_fall} {
      set value [pin_value $pin $property]
      if {$value ne ""} {
        lappend values $value
      }
    }
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
  }

  set is_hold [dict create]
  foreach inst $buffers {
    dict set is_hold [$inst getName] 1
  }
  proc next_hold {inst} {
    global is_hold
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [dict exists $is_hold [[lindex $loads 0] getName]]} {
      return [lindex $loads 0]
    }
    return ""
  }
  set has_previous [dict create]
  foreach inst $buffers {
    set next [next_hold $inst]
    if {$next ne ""} {
      dict set has_previous [$next getName] 1
    }
  }

  # pin properties crash OpenSTA before the timing graph is built
  report_worst_slack -min

  set needed [dict create]
  set chains 0
  foreach inst $buffers {
    if {[dict exists $has_previous [$inst getName]]} {
      continue
    }
    set chain [list $inst]
    while {[set next [next_hold [lindex $chain end]]] ne ""} {
      lappend chain $next
    }
    incr chains
    set delay 0.0
    foreach member $chain {
      set in [earliest [get_pins [$member getName]/A]]
      set out [earliest [get_pins [$member getName]/Y]]
      if {$in ne "" && $out ne ""} {
        set delay [expr {$delay + max(0.0, $out - $in)}]
      }
    }
    set slack [pin_value [get_pins [[lindex $chain end] getName]/Y] slack_min]
    set count 0
    if {$slack ne "" && $delay > $slack && $delay > 0} {
      set count [expr {min([llength $chain], int(ceil(($delay - $slack) / ($delay / [llength $chain]))))}]
    }
    foreach member [lrange $chain 0 [expr {$count - 1}]] {
      dict set needed [$member getName] 1
    }
  }

  set output [open $env(CHECK_LIST) w]
  puts $output "standard_cell_area $cell_area"
  foreach inst $buffers {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $square_microns}]
    set domain [expr {$mode eq "func" ? [buffer_domain $inst] : "-"}]
    puts $output [list [$inst getName] $area $domain [dict exists $needed [$inst getName]]]
  }
  close $output
  puts "note: $mode at $corner: [llength $buffers] hold buffers in $chains chains, [dict size $needed] needed"
  puts "SESSION $mode $corner PASS"

} message]} {
  puts "error: $mode $corner: $message"
  puts "SESSION $mode $corner FAIL"
  exit 1
}
