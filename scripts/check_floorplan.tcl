# Floorplan and scan checks on a placed database
#
#   CHECK_ODB=build/flow/results/asap7/tailwind_rve/base/3_place.odb \
#     openroad -no_init -exit scripts/check_floorplan.tcl
#
# Exits 1 on any miss, and on any item that cannot be read.

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/results/asap7/tailwind_rve/base/3_place.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]

# Utilization starts at the specification's 52% at the floorplan. Port
# buffers and repair in placement add a few points, so a placed database
# may lie up to 58%.
set utilization_low 51.0
set utilization_high 58.0

set failures 0
proc report_item {name pass figure} {
  puts [format "%-4s %-22s %s" [expr {$pass ? "ok" : "MISS"}] $name $figure]
  if {!$pass} {
    incr ::failures
  }
}

proc run_item {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts [format "%-4s %-22s cannot be read: %s" FAIL $name $message]
    incr ::failures
  }
}

if {[catch {read_db $odb_file} message]} {
  puts "FAIL database               cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set keepout_side [expr {$die_width / 6.0}]
set keepout_x [expr {$die_width - $keepout_side}]
set keepout_y [expr {$die_height - $keepout_side}]
puts "database $odb_file"

proc microns {box} {
  set dbu $::dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc overlaps_keepout {box} {
  lassign [microns $box] x0 y0 x1 y1
  return [expr {$x1 > $::keepout_x + 0.001 && $y1 > $::keepout_y + 0.001}]
}

# Outline
run_item outline {
  set ratio [expr {$die_width / $die_height}]
  report_item outline [expr {abs($ratio - 2.0) < 0.002}] [format "%.3f x %.3f um, ratio %.4f" $die_width $die_height $ratio]
}

# Utilization over the core less the keep-out
run_item utilization {
  set core [$block getCoreArea]
  lassign [microns $core] core_x0 core_y0 core_x1 core_y1
  set overlap_x [expr {max(0.0, $core_x1 - $keepout_x)}]
  set overlap_y [expr {max(0.0, $core_y1 - $keepout_y)}]
  set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $overlap_x * $overlap_y}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
  report_item utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, free core %.0f um2; plan %.0f to %.0f%%)" \
      $utilization $cell_area $macro_area $free $utilization_low $utilization_high]
}

# Keep-out, placement and routing blockage on every layer
run_item keepout_placement {
  set found 0
  foreach blockage [$block getBlockages] {
    lassign [microns [$blockage getBBox]] x0 y0 x1 y1
    if {abs($x0 - $keepout_x) < 0.3 && abs($y0 - $keepout_y) < 0.3 && abs($x1 - $die_width) < 0.01 && abs($y1 - $die_height) < 0.01} {
      set found 1
    }
  }
  report_item keepout_placement $found [format "side %.3f um at (%.3f, %.3f)" $keepout_side $keepout_x $keepout_y]
}

run_item keepout_layers {
  set missing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set found 0
    foreach obstruction [$block getObstructions] {
      if {[$obstruction getBBox] eq "NULL" || [[$obstruction getBBox] getTechLayer] ne $layer} {
        continue
      }
      lassign [microns [$obstruction getBBox]] x0 y0 x1 y1
      if {abs($x0 - $keepout_x) < 0.3 && abs($y0 - $keepout_y) < 0.3 && $x1 >= $die_width - 0.01 && $y1 >= $die_height - 0.01} {
        set found 1
      }
    }
    if {!$found} {
      lappend missing [$layer getName]
    }
  }
  report_item keepout_layers [expr {![llength $missing]}] [expr {[llength $missing] ? "no obstruction on $missing" : "routing obstruction on every routing layer"}]
}

run_item keepout_clear {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps_keepout [$inst getBBox]]} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[overlaps_keepout [$row getBBox]]} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps_keepout $box]} {
          lappend intruders "[$net getName] on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
  report_item keepout_clear [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] objects inside, first [lindex $intruders 0]" : "no cell, row or supply wire inside"}]
}

# Pin sides by interface prefix
proc port_box {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set pins [$port getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port $name is not placed"
  }
  return [microns [[lindex $pins 0] getBBox]]
}

proc port_side {name} {
  lassign [port_box $name] x0 y0 x1 y1
  if {$y1 >= $::die_height - 0.01} {
    return north
  } elseif {$y0 <= 0.01} {
    return south
  } elseif {$x0 <= 0.01} {
    return west
  } elseif {$x1 >= $::die_width - 0.01} {
    return east
  }
  return inside
}

run_item pin_sides {
  set sides {
    axi_* north
    net_* south
    db_* west
    cq_* west
    ring_* west
    scan_* west
    *_clk west
    *_rst_n west
  }
  set wrong {}
  set counted 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    set expected ""
    foreach {pattern side} $sides {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
    set side [port_side $name]
    if {$side ne $expected} {
      lappend wrong "$name on $side"
    }
    if {$side eq "north" && [lindex [port_box $name] 2] > $keepout_x} {
      lappend wrong "$name under the keep-out"
    }
    incr counted
  }
  report_item pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] of $counted wrong, first [lindex $wrong 0]" : "$counted ports on their edges"}]
}

# Interfaces in their order along an edge, west to east
proc span {patterns exclude} {
  set low 1e9
  set high -1e9
  foreach port [$::block getBTerms] {
    set name [$port getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set match 0
      }
    }
    if {$match} {
      lassign [port_box $name] x0 y0 x1 y1
      set low [expr {min($low, $x0)}]
      set high [expr {max($high, $x1)}]
    }
  }
  if {$high < $low} {
    error "no port matches $patterns"
  }
  return [list $low $high]
}

run_item pin_order {
  set north [list [span axi_ar* {}] [span axi_r* {}] [span {axi_aw* axi_w* axi_b*} {}]]
  set south [list [span net_tx_* net_tx_ack_*] [span {net_tx_ack_* net_rx_ack_*} {}] [span net_rx_* net_rx_ack_*]]
  set ordered 1
  set figure ""
  foreach {edge groups names} [list north $north {AR R W/AW/B} south $south {net_tx acks net_rx}] {
    for {set index 1} {$index < 3} {incr index} {
      if {[lindex $groups [expr {$index - 1}] 1] >= [lindex $groups $index 0]} {
        set ordered 0
      }
    }
    foreach group $groups name $names {
      append figure [format "%s %.0f-%.0f " $name {*}$group]
    }
  }
  report_item pin_order $ordered [string trim $figure]
}

# Macro orientation by the unit that holds the macro
proc macros_under {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

run_item macro_orientation {
  set wrong {}
  set pairs {}
  foreach {group pattern allowed west_orient east_orient} {
    TX *read_align* {R0 MY} MY R0
    RX *write_engine* {MX R180} R180 MX
  } {
    set macros [macros_under fakeram_256x128 $pattern]
    if {[llength $macros] != 4} {
      error "$group staging has [llength $macros] macros, expected 4"
    }
    foreach macro $macros {
      if {[$macro getOrient] ni $allowed} {
        lappend wrong "[$macro getName] [$macro getOrient]"
      }
    }
    # Each west half must face an east half across one shared channel
    foreach west $macros {
      if {[$west getOrient] ne $west_orient} {
        continue
      }
      lassign [microns [$west getBBox]] wx0 wy0 wx1 wy1
      set partner ""
      foreach east $macros {
        lassign [microns [$east getBBox]] ex0 ey0 ex1 ey1
        if {[$east getOrient] eq $east_orient && $ex0 > $wx1 && $ex0 - $wx1 < 14.0 && abs($ey0 - $wy0) < 0.01} {
          set partner [format "%.2f" [expr {$ex0 - $wx1}]]
        }
      }
      if {$partner eq ""} {
        lappend wrong "[$west getName] has no mirrored partner"
      } else {
        lappend pairs "$group $partner um"
      }
    }
  }
  report_item macro_orientation [expr {![llength $wrong] && [llength $pairs] == 4}] \
    [expr {[llength $wrong] ? "[llength $wrong] wrong, first [lindex $wrong 0]" : "TX R0/MY, RX MX/R180, channels [join $pairs {, }]"}]
}

run_item macro_status {
  set bad {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "[$inst getName] [$inst getPlacementStatus]"
    } elseif {[overlaps_keepout [$inst getBBox]]} {
      lappend bad "[$inst getName] in the keep-out"
    }
  }
  report_item macro_status [expr {$count == 22 && ![llength $bad]}] \
    [expr {[llength $bad] ? "first [lindex $bad 0]" : "$count macros fixed"}]
}

# Scan flops
# Clock gates and lockup latches are no scan flops, and the reset
# synchronizers keep their asynchronous flops.
run_item scan_flops {
  set scan 0
  set plain {}
  set reset_sync 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} {
      incr scan
    } elseif {[string match DFFASRHQN* $name]} {
      incr reset_sync
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name] && ![string match DLL* $name]} {
      lappend plain "[$inst getName] $name"
    }
  }
  set share [expr {$scan + [llength $plain] ? 100.0 * $scan / ($scan + [llength $plain]) : 0.0}]
  report_item scan_flops [expr {$scan > 0 && ![llength $plain]}] \
    [format "%.1f%% scan (%d SDFH, %d plain, %d reset synchronizer flops)%s" $share $scan [llength $plain] $reset_sync \
      [expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]]
}

# Scan chains
# Each chain is followed from its scan_in port through buffers, inverters
# and lockup latches to the next scan input, until it reaches a scan_out port.
proc scan_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend stops [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend pending [[$inst findITerm Q] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $stops
}

run_item chains {
  set problems {}
  set lengths {}
  set on_chain {}
  set outputs {}
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
      continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
      set stops [scan_stops $net]
      if {[llength $stops] != 1} {
        lappend problems "chain $index has [llength $stops] scan paths after $length flops"
        break
      }
      lassign [lindex $stops 0] kind target
      if {$kind eq "port"} {
        lappend outputs $target
        if {$length && [string match *u_sync_*u_stage1 $last_name]} {
          lappend problems "chain $index ends on $last_name"
        }
        break
      }
      set last_name [$target getName]
      if {[dict exists $on_chain $last_name]} {
        lappend problems "$last_name is reached twice"
        break
      }
      dict set on_chain $last_name 1
      incr length
      set net [[$target findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set scan_total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_total
      if {![dict exists $on_chain [$inst getName]]} {
        lappend problems "[$inst getName] is on no chain"
      }
    }
  }
  if {[llength $lengths] != 16} {
    lappend problems "[llength $lengths] scan_in ports, expected 16"
  }
  if {[llength [lsort -unique $outputs]] != [llength $outputs]} {
    lappend problems "two chains end at one scan_out port"
  }
  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  if {$longest - $shortest > 1} {
    lappend problems "lengths $shortest to $longest"
  }
  report_item chains [expr {![llength $problems]}] \
    [format "%d chains of %d to %d flops, %d of %d scan flops on them%s" [llength $lengths] $shortest $longest \
      [dict size $on_chain] $scan_total [expr {[llength $problems] ? ", [llength $problems] problems, first [lindex $problems 0]" : ""}]]
}

# Routing layers, in the flow's settings and in the database
run_item routing_layers {
  set handle [open $config_file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> lowest] ||
      ![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> highest]} {
    error "no routing layers in $config_file"
  }
  set signal_layers {M2 M3 M4 M5 M6 M7}
  set outside {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni $signal_layers} {
          lappend outside "[$port getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getSWires]]} {
      lappend outside "[$net getName] has a special wire"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set layer [[$path cget -layer] getName]
      if {$layer ni $signal_layers} {
        lappend outside "[$net getName] on $layer"
        break
      }
    }
  }
  report_item routing_layers [expr {$lowest eq "M2" && $highest eq "M7" && ![llength $outside]}] \
    [format "flow %s to %s, signal pins and %d routed nets on M2 to M7%s" $lowest $highest $routed \
      [expr {[llength $outside] ? ", [llength $outside] outside, first [lindex $outside 0]" : ""}]]
}

puts [expr {$failures ? "check_floorplan: $failures items missed" : "check_floorplan: all items met"}]
exit [expr {$failures ? 1 : 0}]
