#!/usr/bin/env tclsh
# Share of SLVT cells among the standard cells

set limit_pct 32.0

# shell side
if {[info commands ord::get_db] eq ""} {
  set script [file normalize [info script]]
  cd [file dirname [file dirname $script]]
  array set option {
    --db build/flow/results/asap7/tailwind_rve/base/6_final.odb
    --timeout 600
    --log build/checks/vt_share.log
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
      puts "usage: [file tail $script] \[--db ODB\] \[--timeout SECONDS\] \[--log FILE\] \[--selftest\]"
      puts FAIL
      exit 2
    }
  }
  set env(CHECK_DB) $option(--db)
  set env(CHECK_SELFTEST) $option(--selftest)
  if {![info exists env(FLOW_HOME)]} {
    puts "error: FLOW_HOME is not set"
    puts FAIL
    exit 1
  }
  file mkdir [file dirname $option(--log)]

  set log [open $option(--log) w]
  set pipe [open |[list timeout $option(--timeout) openroad -exit -no_init -no_splash -threads 2 $script 2>@1] r]
  set verdict ""
  while {[gets $pipe line] >= 0} {
    puts $log $line
    if {[regexp {^RESULT (PASS|FAIL)$} $line -> verdict]} {
      continue
    }
    if {[regexp {^(FIGURE|MISS|note:|error:|\[ERROR)} $line]} {
      puts $line
    }
  }
  set status [catch {close $pipe}]
  if {$status && $verdict eq ""} {
    puts "error: OpenROAD crashed or timed out (log $option(--log))"
  }
  close $log
  if {$verdict eq "PASS" && !$status} {
    puts PASS
    exit 0
  }
  puts FAIL
  exit 1
}

# OpenROAD side
set platform $env(FLOW_HOME)/platforms/asap7

if {[catch {

  # design
  if {$env(CHECK_SELFTEST)} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_32x46.lef
    read_verilog tests/cases/checks_small.v
    link_design checks_small
  } else {
    read_db $env(CHECK_DB)
  }

  # count by flavour, physical cells and macros aside
  array set count {L 0 R 0 SL 0 other 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_(L|R|SL)$} [$master getName] -> flavour]} {
      incr count($flavour)
    } else {
      incr count(other)
    }
  }
  set total [expr {$count(L) + $count(R) + $count(SL) + $count(other)}]
  if {$total == 0} {
    error "the database holds no standard cell"
  }

  set share_pct [expr {100.0 * $count(SL) / $total}]
  puts "FIGURE vt_cells $total"
  puts "FIGURE vt_lvt_cells $count(L)"
  puts "FIGURE vt_rvt_cells $count(R)"
  puts "FIGURE vt_slvt_cells $count(SL)"
  puts "FIGURE vt_other_cells $count(other)"
  puts [format "FIGURE vt_slvt_share_pct %.2f" $share_pct]

  if {$count(other) != 0} {
    puts "note: $count(other) cells have no flavour suffix and count as not SLVT"
  }
  if {$share_pct > $limit_pct} {
    puts [format "MISS vt_slvt_share_pct %.2f over %.0f" $share_pct $limit_pct]
    puts "RESULT FAIL"
  } else {
    puts "RESULT PASS"
  }

} message]} {
  puts "error: $message"
  puts "RESULT FAIL"
  exit 1
}
