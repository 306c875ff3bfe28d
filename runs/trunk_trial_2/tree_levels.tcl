# Probe of the core_clk tree by level: paths of the latest and a median register, drivers' fanout, load and slew
# Run: PROBE_DB=... PROBE_CORNER=SS|TT [PROBE_SPEF=...] openroad -exit -no_init -threads 4 runs/trunk_trial_2/tree_levels.tcl
# from the project's root. Without PROBE_SPEF the wires are placement estimates with flow/wire_rc.tcl.

set corner $env(PROBE_CORNER)
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $env(PROBE_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists env(PROBE_SPEF)] && $env(PROBE_SPEF) ne ""} {
  read_spef $env(PROBE_SPEF)
} else {
  set ::env(PLATFORM_DIR) $platform
  source flow/wire_rc.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc slew {pin} {
  return [get_property $pin slew_max_rise]
}

proc percentiles {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return "-"
  }
  set picks {}
  foreach fraction {0.0 0.1 0.5 0.9 1.0} {
    lappend picks [format %.1f [lindex $sorted [expr {min($count - 1, int($fraction * $count))}]]]
  }
  return [join $picks " / "]
}

# Walk the tree from the port
# Tree cells are buffers, inverters and clock gates; every other load is a sink.
set pending [list [list [get_nets core_clk] "" 0]]
set tree_cells {}
set sinks {}
while {[llength $pending]} {
  lassign [lindex $pending end] net parent depth
  set pending [lrange $pending 0 end-1]
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      set output [get_pins -of_objects $cell -filter "direction==output"]
      set out_net [get_nets -quiet -of_objects $output]
      # A dummy load's output is open, and get_nets gives NULL for it
      if {$out_net eq "NULL"} {
        set out_net ""
      }
      set parent_of($name) $parent
      set depth_of($name) [expr {$depth + 1}]
      set input_pin($name) $load
      set output_pin($name) $output
      set master_of($name) $master
      set cell_of($name) $cell
      set out_net_of($name) $out_net
      lappend tree_cells $name
      if {$out_net ne ""} {
        lappend pending [list $out_net $name [expr {$depth + 1}]]
      }
    } else {
      lappend sinks [list $load $parent $depth $master]
    }
  }
}

# Cell figures
foreach name $tree_cells {
  set inst [sta::sta_to_db_inst $cell_of($name)]
  lassign [$inst getLocation] x y
  set location($name) [format "%.0f,%.0f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set loads($name) {}
  set load_fF($name) 0.0
  set wire($name) 0.0
  set slew_at_loads($name) 0.0
  if {$out_net_of($name) eq ""} {
    continue
  }
  set out_arrival [arrival $output_pin($name)]
  set loads($name) [get_pins -quiet -of_objects $out_net_of($name) -filter "direction==input"]
  set load_fF($name) [expr {[$out_net_of($name) capacitance $scene max] * 1e15}]
  foreach load $loads($name) {
    set wire($name) [expr {max($wire($name), [arrival $load] - $out_arrival)}]
    set slew_at_loads($name) [expr {max($slew_at_loads($name), [slew $load])}]
  }
}

proc cell_row {name} {
  global master_of depth_of location input_pin output_pin loads load_fF wire slew_at_loads
  set in_arrival [arrival $input_pin($name)]
  set out_arrival [arrival $output_pin($name)]
  return [format "%-6d %-24s %-9s %7.1f %6.1f %6.1f %6.1f %4d %7.1f %6.1f  %s" $depth_of($name) $master_of($name) $location($name) \
    $out_arrival [expr {$out_arrival - $in_arrival}] [slew $output_pin($name)] $slew_at_loads($name) [llength $loads($name)] $load_fF($name) $wire($name) $name]
}

# Register sinks by arrival
set registers {}
set macro_pins {}
foreach sink $sinks {
  lassign $sink pin parent depth master
  if {[string match fake* $master]} {
    lappend macro_pins $sink
  } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
    lappend registers [list [arrival $pin] {*}$sink]
  }
}
set registers [lsort -real -index 0 $registers]
puts "PROBE $corner [file tail $env(PROBE_DB)] registers [llength $registers] macro clock pins [llength $macro_pins] tree cells [llength $tree_cells]"

foreach {label index} [list latest end median [expr {[llength $registers] / 2}] earliest 0] {
  lassign [lindex $registers $index] sink_arrival pin parent depth master
  puts ""
  puts [format "PATH %s register %s arrival %.1f ps slew %.1f ps depth %d" $label [get_full_name $pin] $sink_arrival [slew $pin] $depth]
  puts "PATH level  master                   x,y um    out ps  cell ps  slew  at loads  fo  load fF wire ps  cell"
  set chain {}
  for {set name $parent} {$name ne ""} {set name $parent_of($name)} {
    set chain [linsert $chain 0 $name]
  }
  foreach name $chain {
    puts "PATH [cell_row $name]"
  }
}

# Depth of the registers
puts ""
foreach sink $registers {
  incr depth_count([lindex $sink 3])
}
foreach depth [lsort -integer [array names depth_count]] {
  puts "DEPTH $depth cells above: $depth_count($depth) registers"
}

# Drivers by kind and level
# A driver of registers is a leaf, of a macro a tap, of gate clones the level above the gates.
# Dummy loads, whose outputs are open, are counted apart.
set dummy_count 0
foreach name $tree_cells {
  if {[llength $loads($name)] == 0} {
    incr dummy_count
    continue
  }
  set kind inner
  foreach load $loads($name) {
    set load_master [get_property [get_cells -of_objects $load] ref_name]
    if {[regexp {^(SDF|DFF|DLL)} $load_master]} {
      set kind [expr {[string match ICG* $master_of($name)] ? "gate_leaf" : "buffer_leaf"}]
    } elseif {[string match fake* $load_master]} {
      set kind macro_tap
    } elseif {[string match ICG* $load_master] && $kind eq "inner"} {
      set kind above_gates
    }
  }
  set group "$kind [string range $master_of($name) 0 [string first _ $master_of($name)]-1]"
  lappend fanout($group) [llength $loads($name)]
  lappend load_group($group) $load_fF($name)
  lappend slew_group($group) $slew_at_loads($name)
  lappend delay_group($group) [expr {[arrival $output_pin($name)] - [arrival $input_pin($name)]}]
  lappend wire_group($group) $wire($name)
  incr level_count($depth_of($name),$master_of($name))
}
puts ""
puts "DRIVERS group (kind master) | count | fanout min/p10/median/p90/max | load fF | cell delay ps | wire ps | slew at loads ps"
foreach group [lsort [array names fanout]] {
  puts "DRIVERS $group | [llength $fanout($group)] | [percentiles $fanout($group)] | [percentiles $load_group($group)] | [percentiles $delay_group($group)] | [percentiles $wire_group($group)] | [percentiles $slew_group($group)]"
}
puts "DRIVERS dummy loads (open output) $dummy_count"
puts ""
foreach key [lsort -dictionary [array names level_count]] {
  puts "LEVEL $key $level_count($key)"
}

# Clock-pin slew
set register_slews [lmap sink $registers {slew [lindex $sink 1]}]
set macro_slews [lmap sink $macro_pins {slew [lindex $sink 0]}]
set over 0
foreach value [concat $register_slews $macro_slews] {
  if {$value > 60.0} {
    incr over
  }
}
puts ""
puts "SLEW registers min/p10/median/p90/max [percentiles $register_slews] ps"
puts "SLEW macro clock pins min/p10/median/p90/max [percentiles $macro_slews] ps"
puts "SLEW sinks over 60 ps: $over"

# Buffer count and area
set count 0
set area 0.0
foreach name $tree_cells {
  if {[regexp {^(BUF|INV|CKINV)} $master_of($name)]} {
    incr count
    set master [[ord::get_db] findMaster $master_of($name)]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "BUFFERS core_clk tree buffers and inverters %d, area %.2f um2" $count $area]
