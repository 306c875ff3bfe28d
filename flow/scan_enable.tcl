# Test-enable tree for the clock gates

# Every gate clone shares its gate's SE net, so one placement buffer ended up
# driving over a hundred gates across a unit (0.57 ns of slew at sign-off).
# The gates' SE pins come off those nets here and get a buffer tree of their
# own, clustered by location, from the scan_en port buffer.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a group along its longer side until each part is within the limits
# of count and of width plus height
proc split_pins {pins limit span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $limit && $width + $height <= $span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_pins [lrange $sorted 0 $half-1] $limit $span] [split_pins [lrange $sorted $half end] $limit $span]]
}

# Source net: the port buffer's output
set port_net [[$block findBTerm scan_en] getNet]
set source_net $port_net
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set source_net [[[$iterm getInst] findITerm Y] getNet]
  }
}

# Gate SE pins off their nets
set pins {}
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set old_nets [$net getName] 1
  $iterm disconnect
  lappend pins [list $iterm {*}[pin_center $iterm]]
}

# Buffers that now drive nothing come off, up to the port buffer
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || $net eq $source_net || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne "NULL"} {
    lappend pending [$upstream getName]
  }
}

# Tree levels, leaves first
# Leaves take up to 16 gates within 50 um, every level above up to 8 buffers.
set level 0
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set buffer_count 0
while {1} {
  set limit [expr {$level == 0 ? 16 : 8}]
  set span [expr {round(($level == 0 ? 50 : 50 * pow(2, $level)) * $units)}]
  set groups [split_pins $pins $limit $span]
  if {[llength $groups] == 1 && $level > 0} {
    foreach pin [lindex $groups 0] {
      [lindex $pin 0] connect $source_net
    }
    break
  }
  set master [expr {$level == 0 ? $leaf_master : $branch_master}]
  set next {}
  set number 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master "scan_en_gate_buffer_${level}_$number"]
    set net [odb::dbNet_create $block "scan_en_gates_${level}_$number"]
    [$buffer findITerm Y] connect $net
    foreach pin $group {
      [lindex $pin 0] connect $net
    }
    set xs [lmap pin $group {lindex $pin 1}]
    set ys [lmap pin $group {lindex $pin 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    lappend next [list $input {*}[pin_center $input]]
    incr number
    incr buffer_count
  }
  set pins $next
  incr level
}
utl::info FLW 66 "scan_enable: [llength [dict keys $old_nets]] nets gave up their gate SE pins, $removed idle buffers removed, $buffer_count buffers in $level levels"
