# probe: parents of the early write FIFO clock buffers, and a slower flavour for them
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) "$::env(CORNERS) typ"
set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
proc read_extraction {} {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_touchup.spef }
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_extraction
source flow/clock_vt.tcl
# all core_clk sinks
set sinks {}
foreach p [get_pins -hierarchical */CLK] { lappend sinks $p }
set regs [get_pins -quiet -of_objects [get_cells -hierarchical *] -filter "is_clock==1 && direction==input"]
puts "PROBE clock pins [llength $regs]"
set csinks {}
foreach p $regs {
  set c [get_cells -of_objects $p]
  set ref [get_property $c ref_name]
  if {[regexp {^(ICG|BUF|INV|CKINV|HB)} $ref]} continue
  set clks [lmap k [get_property $p clocks] {get_name $k}]
  if {"core_clk" ni $clks} continue
  lappend csinks $p
}
puts "PROBE core_clk sinks [llength $csinks]"
proc range_all {} {
  lassign [clock_vt_range $::csinks] e l ef lf
  return [format "SS %.2f..%.2f (%.2f) FF %.2f..%.2f (%.2f)" $e $l [expr {$l-$e}] $ef $lf [expr {$lf-$ef}]]
}
puts "PROBE range [range_all]"
set arr {}
foreach p $csinks { lappend arr [list [get_full_name $p] [get_property $p arrival_max_rise]] }
set arr [lsort -real -index 1 $arr]
foreach a [lrange $arr 0 15] { puts "PROBE early [lindex $a 0] [lindex $a 1]" }
foreach a [lrange $arr end-25 end] { puts "PROBE late [lindex $a 0] [lindex $a 1]" }
# the chain above the latest sink
set late_pin [get_pins [lindex [lindex $arr end] 0]]
report_checks -path_delay max -from $late_pin -format full_clock_expanded -digits 2 -group_path_count 1
proc macro_inputs_hold {mc} {
  set w 1e9
  foreach p [get_pins -of_objects $mc -filter "direction == input"] {
    if {[get_property $p is_clock]} continue
    set v [get_property $p slack_min]
    if {[string is double -strict $v] && $v < $w} { set w $v }
  }
  return $w
}
foreach buf {macro_clock_buffer_20 macro_clock_buffer_16} {
  set a [get_pins $buf/A]
  set net [get_nets -of_objects $a]
  set drv [get_pins -of_objects $net -filter "direction == output"]
  set pc [get_cells -of_objects $drv]
  puts "PROBE $buf parent [get_full_name $pc] [get_property $pc ref_name]"
  set mcs {}
  foreach l [get_pins -of_objects $net -filter "direction == input"] {
    set lc [get_cells -of_objects $l]
    set on [get_nets -quiet -of_objects [get_pins -of_objects $lc -filter "direction == output"]]
    set sub {}
    set mins 1e9; set maxs -1e9
    if {[llength $on]} {
      foreach q [get_pins -of_objects $on -filter "direction == input"] {
        set v [get_property $q arrival_max_rise]
        if {[string is double -strict $v]} { set mins [expr {min($mins,$v)}]; set maxs [expr {max($maxs,$v)}] }
        set qc [get_cells -of_objects $q]
        if {[[[sta::sta_to_db_inst $qc] getMaster] isBlock]} { lappend mcs $qc }
      }
    }
    puts [format "PROBE   load %s %s arrivals below %.1f..%.1f" [get_full_name $lc] [get_property $lc ref_name] $mins $maxs]
  }
  foreach mc $mcs { puts [format "PROBE   macro %s hold %.2f" [get_full_name $mc] [macro_inputs_hold $mc]] }
  set master [get_property $pc ref_name]
  foreach step {1 2} {
    set twin [clock_vt_flavour [get_property $pc ref_name] slower]
    if {$twin eq ""} break
    replace_cell $pc [lindex [get_lib_cells */$twin] 0]
    puts "PROBE   parent to $twin: wclk [get_property [get_pins [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $buf/Y]] -filter {direction == input}]]]/wclk] arrival_max_rise] range [range_all]"; report_worst_slack -min
    foreach mc $mcs { puts [format "PROBE     macro %s hold %.2f" [get_full_name $mc] [macro_inputs_hold $mc]] }
  }
  replace_cell $pc [lindex [get_lib_cells */$master] 0]
}
