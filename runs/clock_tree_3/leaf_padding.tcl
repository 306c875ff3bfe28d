# Leaf padding trial of run record clock_tree_3
set platform $env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
foreach vt {LVT RVT SLVT} { foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} { read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*] 0] } }
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $env(DB)
cd $env(PROJECT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster $env(PAD_CELL)]

proc db_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# Padding point of a register: the buffer that drives its leaf, or the
# buffer that drives its gate clone
proc padding_point {pin} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  if {[string match ICG* [get_property $driver ref_name]]} {
    set clock_pin [get_pins -of_objects $driver -filter "lib_pin_name==CLK"]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]]
  }
  return [get_full_name $driver]
}

proc survey {clock} {
  array set latest {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -cells] -filter "is_clock==1"] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set point [padding_point $pin]
    if {![info exists latest($point)] || $arrival > $latest($point)} { set latest($point) $arrival }
  }
  return [array get latest]
}

proc insert_pad {name count} {
  set inst [db_inst $name]
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $::block $::pad_master "clock_pad_${::pad_count}"]
    set padded [odb::dbNet_create $::block "clock_pad_${::pad_count}_net"]
    $padded setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padded
    $input connect $padded
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net $padded
    incr ::pad_count
  }
}

set pad_count 0
foreach clock {core_clk host_clk} {
  array set latest [survey $clock]
  set points [array names latest]
  set target [tcl::mathfunc::max {*}[lmap point $points {set latest($point)}]]
  foreach point [array names latest macro_clock_buffer_*] { unset latest($point) }
  set points [array names latest]
  puts [format "PAD %s %d points, target %.1f ps" $clock [llength $points] $target]

  # stage delay from one trial buffer on the earliest point
  set earliest [lindex [lsort -real -stride 2 -index 1 [array get latest]] 0]
  set before $latest($earliest)
  insert_pad $earliest 1
  estimate_parasitics -placement
  array set after [survey $clock]
  set stage [expr {$after($earliest) - $before}]
  puts [format "PAD %s stage delay %.1f ps at %s" $clock $stage $earliest]
  set latest($earliest) $after($earliest)
  array unset after

  set inserted 0
  foreach point $points {
    set count [expr {int(round(($target - $latest($point)) / $stage))}]
    if {$count > 0} {
      insert_pad $point $count
      incr inserted $count
    }
  }
  puts "PAD $clock $inserted buffers"
  estimate_parasitics -placement
  array unset latest
}
detailed_placement
write_db $env(OUT_DB)
