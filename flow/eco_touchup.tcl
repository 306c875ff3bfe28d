# Touch-up of slew on the electrical stage's routed extraction
#
# The electrical stage (flow/eco_slew.tcl) repairs on the ECO's extraction,
# estimates the nets that it changes, and routes every net again. Its own
# extraction after that routing can still read pins over a limit: in run
# release_9 it read 36 pins over the 320 ps slew limit (338.7 ps at worst),
# the loads of one net of 69 AOI21 select pins behind a BUFx10 that the
# placement repair had made, and the sign-off run read 26 of them at FF
# (336.2 ps). The same sign-off read 65.8 ps of clock-pin slew at TT (limit
# 60) at the far register of a core_clk leaf whose loads span 22 ps of wire.
#
# This stage reads that database and extraction with the typical corner
# loaded beside the slow and fast ones, and
# - mends each data net that has a pin over 90% of the slew limit at any
#   corner: where the driver's own output is over half of that, the driver
#   takes a larger cell of its kind; otherwise the slew builds up on the
#   wire (in release_9 the 69-load net had 17 ps at its driver and 329 ps
#   at its far loads, 109 ps of wire delay), and the loads are grouped by
#   place (k-means, about 24 loads a group), each group behind a buffer of
#   its own at its centre, driven by the old driver;
# - parts each clock net that has a register or macro clock pin over 95% of
#   sign-off's clock-pin limit at TT (57 of 60 ps) in two by place: a twin of its
#   driver, on the driver's input net, takes the group that holds the
#   slowest pin, as the trunk stage's leaf split does;
# places the new and resized cells with every other cell locked, gives the
# changed nets new global routes, routes every net again in detail along
# the global routes (below) and extracts again. Nothing over a limit: the
# database and the extraction pass unchanged. The threshold-voltage step
# that follows repairs setup on this stage's extraction.
#
# Reads 5_eco_slew.odb and 5_eco_slew.spef; writes 5_eco_touchup.odb and
# 5_eco_touchup.spef.

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) "$::env(CORNERS) typ"
set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_slew.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Extraction as in the ECO
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set spef_in $::env(RESULTS_DIR)/5_eco_slew.spef
set spef_out $::env(RESULTS_DIR)/5_eco_touchup.spef
proc read_extraction {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_extraction $spef_in

# The platform's Liberty max_transition, held 10% below, and sign-off's
# clock-pin limit at TT, held 5% below: this stage's extraction is sign-off's
# own (the same extractor, rules and via resistances; release_9's far
# register read 65.83 ps at TT in both), and only the threshold-voltage
# step, which holds the same share, changes a clock pin's slew after it. The
# data limit is applied in this session only (the stage writes no
# constraints).
set data_slew_limit_ps [expr {0.9 * 320}]
set clock_slew_limit_ps [expr {0.95 * 60}]
set loads_per_group 24

# Pins over a limit by the timer's own check: name, limit and slew
proc touchup_violators {args} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators {*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "eco_touchup: report_check_types: $message"
  }
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name limit slew]} {
      if {[sta::find_pin $name] eq "NULL"} {
        error "eco_touchup: no pin $name in the slew report"
      }
      lappend rows [list $name $limit $slew]
    }
  }
  return $rows
}
# Data pins over their share at any corner (clock pins are held to the
# data share too, which they meet by far)
proc data_slew_rows {} {
  global data_slew_limit_ps
  set_max_transition $data_slew_limit_ps [current_design]
  return [touchup_violators]
}
# Clock pins over their share at TT (flow/clock_pin_slew.tcl)
source flow/clock_pin_slew.tcl
proc clock_slew_rows {} {
  global clock_slew_limit_ps
  return [lmap pair [clock_pin_slew_over typ $clock_slew_limit_ps] {
    list [lindex $pair 0] $clock_slew_limit_ps [format %.2f [lindex $pair 1]]
  }]
}
proc report_rows {label rows} {
  puts "eco_touchup $label: [llength $rows] pins"
  foreach row [lrange $rows 0 29] {
    lassign $row name limit slew
    puts [format "  %-60s limit %8s slew %8s" $name $limit $slew]
  }
}
proc report_state {label} {
  set data [data_slew_rows]
  set clock [clock_slew_rows]
  report_rows "$label, data pins over the share of the slew limit" $data
  report_rows "$label, clock pins over the share of the clock-pin limit at TT" $clock
  report_worst_slack -max
  report_worst_slack -min
  return [list $data $clock]
}
lassign [report_state before] data_rows clock_rows
if {![llength $data_rows] && ![llength $clock_rows]} {
  utl::info FLW 130 "eco_touchup: no pin over its share of a slew limit on the extraction; database unchanged"
  write_db $::env(RESULTS_DIR)/5_eco_touchup.odb
  file copy -force $spef_in $spef_out
  exit
}

# The nets to split, with the pins over: data nets by their driver, clock
# nets likewise; a net with no single driving cell pin is an error
proc driven_net {pin_name} {
  set pin [sta::find_pin $pin_name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    error "eco_touchup: $pin_name is on no net"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "eco_touchup: net [get_full_name $net] has [llength $drivers] driving cell pins"
  }
  # the database's name, which findNet takes
  return [[sta::sta_to_db_net $net] getName]
}
set data_nets [dict create]
foreach row $data_rows {
  dict lappend data_nets [driven_net [lindex $row 0]] [lindex $row 0]
}
set clock_nets [dict create]
foreach row $clock_rows {
  dict lappend clock_nets [driven_net [lindex $row 0]] [lindex $row 0]
}

# What each net and cell is before the edits, as in the ECO
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {![grt::have_routes]} {
  error "eco_touchup: the routed database holds no global routes"
}
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
remove_fillers

# Centre of an instance term's cell, in database units
proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
# k-means by place, seeded farthest first from the first load; returns the
# groups that are not empty
proc group_by_place {iterms k} {
  set seeds [list [iterm_xy [lindex $iterms 0]]]
  while {[llength $seeds] < $k} {
    set best -1
    set best_xy {}
    foreach iterm $iterms {
      lassign [iterm_xy $iterm] x y
      set nearest 1e30
      foreach seed $seeds {
        set nearest [expr {min($nearest, hypot($x - [lindex $seed 0], $y - [lindex $seed 1]))}]
      }
      if {$nearest > $best} {
        set best $nearest
        set best_xy [list $x $y]
      }
    }
    lappend seeds $best_xy
  }
  set centres $seeds
  for {set round 0} {$round < 30} {incr round} {
    set groups [lrepeat $k {}]
    foreach iterm $iterms {
      lassign [iterm_xy $iterm] x y
      set index 0
      set nearest 1e30
      for {set i 0} {$i < $k} {incr i} {
        set distance [expr {hypot($x - [lindex $centres $i 0], $y - [lindex $centres $i 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set index $i
        }
      }
      lset groups $index [concat [lindex $groups $index] [list $iterm]]
    }
    set new_centres {}
    for {set i 0} {$i < $k} {incr i} {
      if {[llength [lindex $groups $i]]} {
        lappend new_centres [centre [lindex $groups $i]]
      } else {
        lappend new_centres [lindex $centres $i]
      }
    }
    if {$new_centres eq $centres} {
      break
    }
    set centres $new_centres
  }
  return [lmap group $groups {if {[llength $group]} {set group} else continue}]
}
proc net_ends {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}
proc place_at {inst xy} {
  $inst setLocation [expr {int([lindex $xy 0])}] [expr {int([lindex $xy 1])}]
  $inst setPlacementStatus PLACED
}

# A larger cell of the same function and flavour: the smallest that the
# flow uses with at least twice the drive number, else the largest
proc larger_master {master_name} {
  if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> stem size suffix flavour]} {
    return ""
  }
  set best ""
  set best_size 0
  set largest ""
  set largest_size $size
  foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $stem]x(\[0-9\]+)f?_ASAP7_75t_$flavour\$" $name -> other]} {
      continue
    }
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {$banned || $other <= $size} {
      continue
    }
    if {$other >= 2 * $size && ($best eq "" || $other < $best_size)} {
      set best $name
      set best_size $other
    }
    if {$other > $largest_size} {
      set largest $name
      set largest_size $other
    }
  }
  return [expr {$best ne "" ? $best : $largest}]
}

# Data nets. Where the driver's own output is slow (over half the share),
# the driver takes a larger cell of its kind. Otherwise the slew builds up on
# the wire: the loads are grouped by place, about 24 a group, and each group
# gets a BUFx6f of the driver's flavour, driven by the old driver, at the
# group's centre (half way from the driver where a group is one load).
set count 0
set resized 0
dict for {net_name pins} $data_nets {
  set net [$block findNet $net_name]
  lassign [net_ends $net] driver loads
  if {[llength [$net getBTerms]] || $driver eq ""} {
    utl::warn FLW 131 "eco_touchup: $net_name has no driving cell or reaches a port and is left"
    continue
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  set driver_slew [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] slew_max]
  if {$driver_slew > $data_slew_limit_ps / 2} {
    set larger [larger_master $driver_master]
    if {$larger eq ""} {
      utl::warn FLW 131 "eco_touchup: $net_name: its driver $driver_master has no larger cell and is left"
      continue
    }
    replace_cell [get_cells [$driver_inst getName]] [lindex [get_lib_cells */$larger] 0]
    utl::info FLW 132 [format "eco_touchup: data net %s of %d loads (%d pins over, worst %s): driver %s at %.1f ps to %s" \
      $net_name [llength $loads] [llength $pins] [lindex $pins 0] $driver_master $driver_slew $larger]
    incr resized
    continue
  }
  set k [expr {max(2, int(ceil([llength $loads] / double($loads_per_group))))}]
  set groups [group_by_place $loads $k]
  set flavour [lindex [regexp -inline {_ASAP7_75t_(R|L|SL)$} $driver_master] 1]
  if {$flavour eq ""} {
    set flavour L
  }
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "eco_touchup: no BUFx6f_ASAP7_75t_$flavour"
  }
  foreach group $groups {
    set name touchup_$count
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    foreach load $group {
      $load disconnect
      $load connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    set xy [centre $group]
    if {[llength $group] == 1} {
      lassign [iterm_xy $driver] dx dy
      set xy [list [expr {([lindex $xy 0] + $dx) / 2}] [expr {([lindex $xy 1] + $dy) / 2}]]
    }
    place_at $buffer $xy
    incr count
  }
  utl::info FLW 132 [format "eco_touchup: data net %s of %d loads (%d pins over, worst %s), driver %s at %.1f ps: %d groups behind %s" \
    $net_name [llength $loads] [llength $pins] [lindex $pins 0] $driver_master $driver_slew [llength $groups] [$master getName]]
}

# Clock nets: the driver's twin (a buffer or a clock gate), on the same
# input nets as the driver, takes the group of loads that holds the slowest
# pin, the driver keeps the other, as the trunk stage's leaf split does
# (flow/leaf_far_split.tcl)
set clones 0
dict for {net_name pins} $clock_nets {
  set net [$block findNet $net_name]
  lassign [net_ends $net] driver loads
  set driver_inst [$driver getInst]
  if {![regexp {^(BUF|ICG)} [[$driver_inst getMaster] getName]] || [llength $loads] < 2} {
    utl::warn FLW 133 "eco_touchup: clock net $net_name is driven by [[$driver_inst getMaster] getName] with [llength $loads] loads and is left"
    continue
  }
  # the worst pin comes first in the rows; its cell by its timing name
  set worst_pin [lindex $pins 0]
  set worst_cell [get_full_name [get_cells -of_objects [sta::find_pin $worst_pin]]]
  set groups [group_by_place $loads 2]
  if {[llength $groups] != 2} {
    utl::warn FLW 133 "eco_touchup: clock net $net_name could not be parted and is left"
    continue
  }
  set far [lindex $groups 0]
  set near [lindex $groups 1]
  set near_cells [lmap iterm $near {get_full_name [get_cells [[$iterm getInst] getName]]}]
  if {$worst_cell in $near_cells} {
    lassign [list $near $far] far near
  }
  set name touchup_clock_$clones
  set clone [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set clone_net [odb::dbNet_create $block ${name}_net]
  $clone_net setSigType CLOCK
  foreach load $far {
    $load disconnect
    $load connect $clone_net
  }
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
  place_at $clone [centre $far]
  place_at $driver_inst [centre $near]
  utl::info FLW 134 [format "eco_touchup: clock net %s of %d loads (%d pins over, worst %s): %d loads to %s" \
    $net_name [llength $loads] [llength $pins] $worst_pin [llength $far] $name]
  incr clones
}

# Only new and moved cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The changed nets get new global routes
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 135 "eco_touchup: [llength $changed] nets changed: $changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_touchup_congestion.rpt

# Every net is then routed again in detail along its global route, as in the
# electrical stage. With every other wire kept, the detailed router stopped
# twice in release_10 at the scan-enable pin of a register that no change
# touched (DRT-1231, no access point), once 20% and once 90% into its first
# pass, a different pin each time, after 14 and 15 minutes; trunk_trial_3's
# ECO met the same on a scan-enable pin.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_touchup_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco_touchup: design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written before the extraction, which drops the router's
# patches (see the ECO)
write_db $::env(RESULTS_DIR)/5_eco_touchup.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_out
read_extraction $spef_out
report_state after
