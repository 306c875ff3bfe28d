# probe: hold paths at the write FIFO register files' inputs, on eco_vt's result with the touch-up's extraction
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
puts "PROBE corners $::env(CORNERS)"
foreach {buf idx} {macro_clock_buffer_20 2 macro_clock_buffer_16 0 macro_clock_buffer_22 3 macro_clock_buffer_18 1 macro_clock_buffer_24 4} {
  set m u_host_axi.u_write_fifo.g_slice\[$idx\].u_regfile.u_macro
  set mc [get_cells $m]
  set cp [get_pins $m/wclk]
  set ins {}
  foreach p [get_pins -of_objects $mc -filter "direction == input"] { if {![get_property $p is_clock]} { lappend ins $p } }
  puts "PROBE $buf [get_property [get_cells $buf] ref_name] wclk max [get_property $cp arrival_max_rise] min [get_property $cp arrival_min_rise] inputs [llength $ins]"
  set worst {}
  foreach p $ins { lappend worst [list [get_full_name $p] [get_property $p slack_min] [get_property $p slack_max]] }
  set worst [lsort -real -index 1 $worst]
  foreach w [lrange $worst 0 7] { puts "PROBE   hold [lindex $w 0] min [lindex $w 1] max [lindex $w 2]" }
  report_checks -path_delay min -to [get_pins [lindex [lindex $worst 0] 0]] -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2
}
