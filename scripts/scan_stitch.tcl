# Scan chains by clock domain and location, with lockup latches between domains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Clock port behind a clock pin's net, through buffers, inverters and clock gates
proc clock_source {net} {
  set start [$net getName]
  if {[dict exists $::scan_clock_source $start]} {
    return [dict get $::scan_clock_source $start]
  }
  set source ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set source [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::scan_clock_source $start $source
  return $source
}
set ::scan_clock_source {}

# Scan flops by domain
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::warn FLW 51 "scan_stitch: no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr flop_count
}
if {$flop_count < $chain_count} {
  utl::error FLW 52 "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# Order inside a domain
# Columns of about three flop pitches are walked up and down in turn, so
# that consecutive flops are neighbours and each chain covers one band of
# the die.
set order {}
foreach clock [lsort [dict keys $domains]] {
  set flops [dict get $domains $clock]
  set x_low [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 1}]]
  set x_high [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 1}]]
  set y_low [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]
  set y_high [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 2}]]
  set area [expr {max(1.0, double($x_high - $x_low) * ($y_high - $y_low))}]
  set column_width [expr {max(1.0, sqrt(3.0 * $area / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int(($x - $x_low) / $column_width)}]
    set height [expr {$column % 2 ? $y_high - $y : $y - $y_low}]
    lappend keyed [list $column $height $x $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [list [lindex $entry 3] $clock]
  }
  utl::info FLW 53 [format "scan_stitch: %s has %d scan flops, columns of %.1f um" \
    [expr {$clock eq "" ? "no clock" : $clock}] [llength $flops] [expr {$column_width / $dbu}]]
}

# Cut into chains of equal length
set base_length [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $longer)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # A synchronizer's first stage would drive scan_out in functional mode,
  # so the nearest other flop of the chain is moved to its end.
  set last [expr {[llength $members] - 1}]
  if {[string match *u_sync_*u_stage1 [[lindex $members $last 0] getName]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *u_sync_*u_stage1 [[lindex $members $index 0] getName]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 54 "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set moved [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $moved]
  }
  lappend chains $members
}

# Port nets
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 55 "scan_stitch: no port $name"
  }
  return [$port getNet]
}

proc place_near {inst box} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set listing [open $chain_file w]
puts $listing "# chain position instance kind clock"
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [port_net "scan_in\[$chain\]"]
  set scan_out [port_net "scan_out\[$chain\]"]
  if {[llength [$scan_in getITerms]]} {
    utl::error FLW 56 "scan_stitch: scan_in\[$chain\] already drives [llength [$scan_in getITerms]] pins; the chains are stitched once"
  }

  # Input buffer at the port
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $scan_in
  [$buffer findITerm Y] connect $previous
  place_near $buffer [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]

  set previous_flop ""
  set previous_clock ""
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member flop clock

    # Lockup latch where the domain changes, open while the launching clock is low
    if {$previous_flop ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      set latch_output [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_output
      place_near $latch [$previous_flop getBBox]
      puts $listing "$chain $position [$latch getName] lockup $previous_clock"
      set previous $latch_output
      incr position
      incr latch_count
    }

    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    puts $listing "$chain $position [$flop getName] flop $clock"
    set previous [[$flop findITerm QN] getNet]
    set previous_flop $flop
    set previous_clock $clock
    incr position
  }

  # The RTL ties scan_out low; the tie cell goes and an output buffer takes its place
  foreach iterm [$scan_out getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 57 "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    $iterm disconnect
    set loaded 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  place_near $buffer [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
}
close $listing

set lengths [lmap members $chains {llength $members}]
utl::info FLW 58 [format "scan_stitch: %d flops on %d chains of %d to %d, %d lockup latches, order in %s" \
  $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $latch_count $chain_file]
