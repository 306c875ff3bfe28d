# probe: the ECO's balancing on release_8's trunk-stage database and extraction, then the earliest and latest core_clk sinks with their drivers
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db /var/cache/tw_rel8/flow/results/asap7/tailwind_rve/eco/5_trunk.odb
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set spef /var/cache/tw_rel8/flow/results/asap7/tailwind_rve/eco/5_eco_before.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
source /work/rel8/flow/clock_vt.tcl
clock_vt_balance core_clk 66 1
proc driver_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  foreach it [$net getITerms] { if {[$it getIoType] eq "OUTPUT"} { return "[[$it getInst] getName]:[[[$it getInst] getMaster] getName]" } }
  return ""
}
set values {}
foreach pin [get_pins -hierarchical -filter "is_clock==1" */*] {
  if {"core_clk" ni [lmap c [get_property $pin clocks] {get_name $c}]} continue
  set a [get_property $pin arrival_max_rise]
  if {![string is double -strict $a]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set m [[$inst getMaster] getName]
  set pn [get_property $pin lib_pin_name]
  if {[regexp {^ICG} $m]} continue
  set d [driver_of $inst $pn]
  set dd ""
  if {$d ne ""} { set di [[ord::get_db_block] findInst [lindex [split $d :] 0]]; if {[regexp {^ICG} [[$di getMaster] getName]]} { set dd [driver_of $di CLK] } }
  lappend values [list $a [get_full_name $pin] $m $d $dd]
}
set values [lsort -real -index 0 $values]
puts "PROBE sinks [llength $values]"
foreach v [lrange $values 0 60] { puts "PROBE early $v" }
foreach v [lrange $values end-30 end] { puts "PROBE late $v" }
# free and gated registers per leaf
set byleaf [dict create]
foreach v $values {
  lassign $v a name m d dd
  if {$m eq "macro" || [string match fake* $m]} { set kind macro; set leaf [lindex [split $d :] 0] } elseif {$dd ne ""} { set kind gated; set leaf [lindex [split $dd :] 0] } else { set kind free; set leaf [lindex [split $d :] 0] }
  dict lappend byleaf $leaf [list $kind $a]
}
dict for {leaf items} $byleaf {
  set f {}; set g {}; set mm {}
  foreach it $items { lassign $it k a; if {$k eq "free"} {lappend f $a} elseif {$k eq "gated"} {lappend g $a} else {lappend mm $a} }
  proc mn {l} { if {![llength $l]} {return "-"}; return [format %.1f [tcl::mathfunc::min {*}$l]] }
  proc mx {l} { if {![llength $l]} {return "-"}; return [format %.1f [tcl::mathfunc::max {*}$l]] }
  puts "LEAF $leaf free [llength $f] [mn $f] [mx $f] gated [llength $g] [mn $g] [mx $g] macro [llength $mm] [mn $mm] [mx $mm]"
}
