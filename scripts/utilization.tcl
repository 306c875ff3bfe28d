#!/usr/bin/env tclsh
# Utilization at the floorplan: cell and macro area over the core less the keep-out

set target_pct 52.0
set tolerance_pct 1.0

# shell side
if {[info commands ord::get_db] eq ""} {
  set script [file normalize [info script]]
  cd [file dirname [file dirname $script]]
  array set option {
    --db build/flow/results/asap7/tailwind_rve/base/2_floorplan.odb
    --timeout 600
    --log build/checks/utilization.log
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
    initialize_floorplan -die_area {0 0 100 50} -core_area {2 2 98 48} -site asap7sc7p5t
    set core [[ord::get_db_block] getCoreArea]
    set side [expr {([$core xMax] - [$core xMin]) / 6}]
    odb::dbBlockage_create [ord::get_db_block] [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]
  } else {
    read_db $env(CHECK_DB)
  }
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set square_microns [expr {double($microns) * $microns}]

  # core area
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $square_microns}]
  if {$core_area <= 0} {
    error "the core area is empty"
  }

  # The keep-out is the hard placement blockage that covers the core's north-east corner.
  set corner_x [expr {[$core xMax] - 1}]
  set corner_y [expr {[$core yMax] - 1}]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box xMin] <= $corner_x && $corner_x < [$box xMax] && [$box yMin] <= $corner_y && $corner_y < [$box yMax]} {
      lappend keepouts $box
    }
  }
  if {[llength $keepouts] == 0} {
    error "no hard placement blockage covers the north-east corner of the core"
  }
  if {[llength $keepouts] > 1} {
    error "[llength $keepouts] hard placement blockages cover the north-east corner of the core"
  }
  set box [lindex $keepouts 0]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  set keepout_area [expr {double($width) * $height / $square_microns}]

  # cell areas, physical cells aside
  set cell_area 0.0
  set macro_area 0.0
  set physical_area 0.0
  set cell_count 0
  set macro_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $square_microns}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macro_count
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
              || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  if {$cell_count == 0} {
    error "the database holds no standard cell"
  }

  set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
  puts "FIGURE utilization_cells $cell_count"
  puts "FIGURE utilization_macros $macro_count"
  puts [format "FIGURE utilization_cell_area_um2 %.1f" $cell_area]
  puts [format "FIGURE utilization_macro_area_um2 %.1f" $macro_area]
  puts [format "FIGURE utilization_physical_cell_area_um2 %.1f" $physical_area]
  puts [format "FIGURE utilization_core_area_um2 %.1f" $core_area]
  puts [format "FIGURE utilization_keepout_area_um2 %.1f" $keepout_area]
  puts [format "FIGURE utilization_pct %.2f" $utilization_pct]

  if {abs($utilization_pct - $target_pct) > $tolerance_pct} {
    puts [format "MISS utilization_pct %.2f outside %.0f +- %.0f" $utilization_pct $target_pct $tolerance_pct]
    puts "RESULT FAIL"
  } else {
    puts "RESULT PASS"
  }

} message]} {
  puts "error: $message"
  puts "RESULT FAIL"
  exit 1
}
