# Clock fixes on the routed tree, with extracted parasitics
#
# Sourced by flow/eco.tcl before its repair, so that the repair sees them.
# Two fixes, each on what the extracted tree shows:
#
# 1. Leaf split. A leaf buffer whose registers lie in two groups further
#    apart than LEAF_SPLIT_GAP_UM drives both over one long unbuffered wire,
#    and the far pins see a slow clock edge: in release_4 one host_clk leaf
#    (a BUFx24 at x 212.9 um, 25 registers at x 160 to 164 and 246 to 251 um)
#    gave 65.1 ps of clock-pin slew at TT against 60. The leaf buffer is
#    cloned: the clone drives the far group from that group's centre and the
#    buffer moves to its own group's centre, both on the same input net, so
#    that every register keeps the same number of stages.
#
# 2. Early port registers. Sign-off holds every core_clk register on a port
#    path within 5% of the period (53.3 ps) of core_clk's mean arrival at the
#    slow corner. A port register more than PORT_EARLY_PS before the mean
#    gets a clock buffer of its own (PORT_DELAY_CELL) in front of its clock
#    pin, which adds one stage of delay; in release_4 one register stood
#    53.7 ps before the mean.

set clock_eco_block [ord::get_db_block]
set clock_eco_units [$clock_eco_block getDbUnitsPerMicron]

proc clock_eco_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

# A new buffer of the given master at the given place, driving a new net of
# the loads given, from the net given
proc clock_eco_buffer {name master_name input_net loads location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

# 1. Leaf split
set split_gap [expr {$::env(LEAF_SPLIT_GAP_UM) * $clock_eco_units}]
set split_count 0
foreach net [$clock_eco_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] < 4 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [[lindex $drivers 0] getInst]
  if {![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  # only leaves: every load a register or clock-gate clock pin
  set leaf 1
  foreach load $loads {
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$load getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
  }
  if {!$leaf} {
    continue
  }
  # the widest gap between the loads along either axis
  set best_gap 0
  foreach axis {0 1} {
    set ordered [lsort -integer -index 1 [lmap load $loads {list $load [lindex [clock_eco_centre [list $load]] $axis]}]]
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      set gap [expr {[lindex $ordered $index 1] - [lindex $ordered $index-1 1]}]
      if {$gap > $best_gap} {
        set best_gap $gap
        set near [lmap pair [lrange $ordered 0 $index-1] {lindex $pair 0}]
        set far [lmap pair [lrange $ordered $index end] {lindex $pair 0}]
      }
    }
  }
  if {$best_gap < $split_gap} {
    continue
  }
  # the buffer keeps the group nearer to it
  set here [clock_eco_centre [list [lindex $drivers 0]]]
  set near_centre [clock_eco_centre $near]
  set far_centre [clock_eco_centre $far]
  if {hypot([lindex $near_centre 0] - [lindex $here 0], [lindex $near_centre 1] - [lindex $here 1]) >
      hypot([lindex $far_centre 0] - [lindex $here 0], [lindex $far_centre 1] - [lindex $here 1])} {
    lassign [list $near $far $near_centre $far_centre] far near far_centre near_centre
  }
  set input_net [[$driver findITerm A] getNet]
  set clone [clock_eco_buffer leaf_split_$split_count [[$driver getMaster] getName] $input_net $far $far_centre]
  $driver setLocation {*}$near_centre
  utl::info FLW 89 [format "clock_eco: leaf %s of %d loads split at a gap of %.1f um, %d loads to %s" \
    [$net getName] [llength $loads] [expr {$best_gap / double($clock_eco_units)}] [llength $far] [$clone getName]]
  incr split_count
}
utl::info FLW 90 "clock_eco: $split_count clock leaves split"

# 2. Early port registers
set early_limit $::env(PORT_EARLY_PS)
set early_mean [mean_clock_arrival core_clk slow]
set early_count 0
set inputs [get_ports {net_* db_* cq_*} -filter "direction==input"]
set outputs [get_ports {net_* db_* cq_*} -filter "direction==output"]
# Registers on core_clk port paths, clock gates and macros aside
set port_registers [dict create]
proc clock_eco_register {cells} {
  global port_registers
  if {[llength $cells] != 1} {
    return
  }
  set inst [sta::sta_to_db_inst $cells]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
    return
  }
  foreach clock_pin [get_pins -quiet -of_objects $cells -filter "is_clock==1"] {
    if {"core_clk" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
      dict set port_registers [get_full_name $cells] 1
    }
  }
}
# (the paths' pins are named first: a property query can update timing,
# which frees the path list)
set port_pins {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_pins [get_full_name [get_property $path endpoint]]
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_full_name [get_property $path startpoint]]
}
foreach name [lsort -unique $port_pins] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    clock_eco_register [get_cells -quiet -of_objects $pin]
  }
}
# A register's arrival is taken, as the mean is, halfway between its early
# and late arrival at the slow corner (release_4: u_completion.rxc_ready
# 250.3 and 289.8 ps on the ECO's extraction, 270.1 ps at sign-off).
proc clock_eco_arrival {pin} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene slow $pin} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "clock_eco: report_arrival: $message"
  }
  if {![regexp -line {^\(core_clk \^\) r (\S+):(\S+) } $text -> early late]} {
    return ""
  }
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}
set early_worst 1e9
set late_worst -1e9
foreach name [dict keys $port_registers] {
  set pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock==1"]
  if {[llength $pin] != 1} {
    continue
  }
  set arrival [clock_eco_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  set early_worst [expr {min($early_worst, $arrival - $early_mean)}]
  set late_worst [expr {max($late_worst, $arrival - $early_mean)}]
  if {$early_mean - $arrival <= $early_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  clock_eco_buffer port_delay_$early_count $::env(PORT_DELAY_CELL) [$iterm getNet] [list $iterm] [list [$box xMin] [$box yMin]]
  utl::info FLW 91 [format "clock_eco: port register %s clock %.1f ps before the mean (%.1f ps), given %s" \
    $name [expr {$early_mean - $arrival}] $early_mean $::env(PORT_DELAY_CELL)]
  incr early_count
}
utl::info FLW 92 [format "clock_eco: %d core_clk port registers, earliest %+.1f and latest %+.1f ps from the mean, %d given a delay buffer (more than %.1f ps early)" \
  [dict size $port_registers] $early_worst $late_worst $early_count $early_limit]
