#!/usr/bin/env tclsh
# Clock insertion delay and skew of the functional domains at SS, TT and FF

set insertion_limit_ps 350
set skew_limit_ps 80
set clock_names {core_clk host_clk ring_clk}
set corners {SS TT FF}

# shell side
# Each corner gets its own OpenROAD session, because a pin's arrival property
# is the worst over every corner loaded.
if {[info commands ord::get_db] eq ""} {
  set script [file normalize [info script]]
  cd [file dirname [file dirname $script]]
  array set option {
    --db build/flow/results/asap7/tailwind_rve/base/4_cts.odb
    --sdc constraints/func.sdc
    --timeout 1800
    --log build/checks/clock_tree_report
    --selftest ""
    --spef ""
  }
  for {set index 0} {$index < [llength $argv]} {incr index} {
    set name [lindex $argv $index]
    set next [lindex $argv [expr {$index + 1}]]
    if {$name eq "--selftest" && $next in {small macro}} {
      incr index
      set option(--selftest) $next
    } elseif {$name eq "--selftest"} {
      set option(--selftest) small
    } elseif {[info exists option($name)] && $index + 1 < [llength $argv]} {
      incr index
      set option($name) [lindex $argv $index]
    } else {
      puts "usage: [file tail $script] \[--db ODB\] \[--sdc SDC\] \[--spef PATTERN\] \[--timeout SECONDS\] \[--log PREFIX\] \[--selftest \[small|macro\]\]"
      puts FAIL
      exit 2
    }
  }
  set env(CHECK_DB) $option(--db)
  set env(CHECK_SDC) $option(--sdc)
  set env(CHECK_SELFTEST) $option(--selftest)
  set env(CHECK_SPEF) $option(--spef)
  if {![info exists env(FLOW_HOME)]} {
    puts "error: FLOW_HOME is not set"
    puts FAIL
    exit 1
  }
  file mkdir [file dirname $option(--log)]

  set failed 0
  foreach corner $corners {
    set env(CHECK_CORNER) $corner
    set log_name $option(--log).[string tolower $corner].log
    set log [open $log_name w]
    set pipe [open |[list timeout $option(--timeout) openroad -exit -no_init -no_splash -threads 2 $script 2>@1] r]
    set verdict ""
    while {[gets $pipe line] >= 0} {
      puts $log $line
      if {[regexp {^CORNER \S+ (PASS|FAIL)$} $line -> verdict]} {
        continue
      }
      if {[regexp {^(FIGURE|MISS|note:|error:|\[ERROR)} $line]} {
        puts $line
      }
    }
    if {[catch {close $pipe}]} {
      if {$verdict eq ""} {
        puts "error: OpenROAD at $corner crashed or timed out (log $log_name)"
      }
      set failed 1
    }
    close $log
    if {$verdict ne "PASS"} {
      set failed 1
    }
  }
  puts [expr {$failed ? "FAIL" : "PASS"}]
  exit $failed
}

# OpenROAD side, one corner
set corner $env(CHECK_CORNER)
set corner_key [string tolower $corner]
set platform $env(FLOW_HOME)/platforms/asap7

if {[catch {

  # libraries of the corner
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $files] != 1} {
        error "no single $group $vt Liberty file for corner $corner"
      }
      read_liberty [lindex $files 0]
    }
  }

  # The macros have a typical view only, so it stands in at every corner.
  foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  # design
  if {$env(CHECK_SELFTEST) ne ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_32x46.lef
    set design [dict get {small checks_small macro checks_macro_skew} $env(CHECK_SELFTEST)]
    read_verilog tests/cases/$design.v
    link_design $design
    read_sdc tests/cases/checks_small.sdc
  } else {
    read_db $env(CHECK_DB)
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
    # the flow's own wire values, clock wires on M5 (the platform's clock
    # value put full_pass_1's core tree 195 ps over its extracted insertion)
    set ::env(PLATFORM_DIR) $platform
    source flow/wire_rc.tcl
    estimate_parasitics -placement
  } else {
    puts "note: cells are not placed, so wires have no parasitics"
  }

  set ps_per_unit [expr {[sta::unit_scale time] / 1e-12}]
  set failed 0

  foreach clock_name $clock_names {
    if {[llength [get_clocks -quiet $clock_name]] == 0} {
      error "clock $clock_name is not defined"
    }

    # sinks of the domain
    set register_sinks {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set cell_name [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $cell_name] || [string match fake* $cell_name]} {
        continue
      }
      lappend register_sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    set macro_sinks {}
    foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} {
      foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {![get_property $pin is_clock]} {
            continue
          }
          set pin_clocks {}
          foreach clock [get_property $pin clocks] {
            lappend pin_clocks [get_name $clock]
          }
          if {$clock_name ni $pin_clocks} {
            continue
          }
          lappend macro_sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
      }
    }
    if {[llength $register_sinks] == 0} {
      error "no register is clocked by $clock_name"
    }
    set sinks [concat $register_sinks $macro_sinks]
    foreach {pin_name arrival} $sinks {
      if {![string is double -strict $arrival]} {
        error "$clock_name sink $pin_name has no clock arrival ($arrival)"
      }
    }

    # figures
    set register_arrivals [dict values $register_sinks]
    lassign $sinks earliest earliest_arrival
    lassign $sinks latest latest_arrival
    set sum 0.0
    foreach {pin_name arrival} $sinks {
      set sum [expr {$sum + $arrival}]
      if {$arrival < $earliest_arrival} {
        set earliest $pin_name
        set earliest_arrival $arrival
      }
      if {$arrival > $latest_arrival} {
        set latest $pin_name
        set latest_arrival $arrival
      }
    }
    set sink_count [expr {[llength $sinks] / 2}]
    set mean_ps [expr {$sum / $sink_count * $ps_per_unit}]
    set max_ps [expr {$latest_arrival * $ps_per_unit}]
    set skew_ps [expr {($latest_arrival - $earliest_arrival) * $ps_per_unit}]
    set register_skew_ps [expr {([tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]) * $ps_per_unit}]

    set key ${clock_name}_$corner_key
    puts "FIGURE registers_$key [expr {[llength $register_sinks] / 2}]"
    puts "FIGURE macro_clock_pins_$key [expr {[llength $macro_sinks] / 2}]"
    puts [format "FIGURE insertion_mean_%s_ps %.1f" $key $mean_ps]
    puts [format "FIGURE insertion_max_%s_ps %.1f" $key $max_ps]
    puts [format "FIGURE skew_%s_ps %.1f" $key $skew_ps]
    puts [format "FIGURE skew_registers_%s_ps %.1f" $key $register_skew_ps]
    puts [format "note: %s at %s: earliest sink %s at %.1f ps, latest sink %s at %.1f ps" \
      $clock_name $corner $earliest [expr {$earliest_arrival * $ps_per_unit}] $latest $max_ps]

    if {$max_ps > $insertion_limit_ps} {
      puts [format "MISS insertion_max_%s_ps %.1f over %d" $key $max_ps $insertion_limit_ps]
      set failed 1
    }
    if {$skew_ps > $skew_limit_ps} {
      puts [format "MISS skew_%s_ps %.1f over %d" $key $skew_ps $skew_limit_ps]
      set failed 1
    }
  }

  puts "CORNER $corner [expr {$failed ? "FAIL" : "PASS"}]"

} message]} {
  puts "error: $corner: $message"
  puts "CORNER $corner FAIL"
  exit 1
}
