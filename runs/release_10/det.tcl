# probe run for release_10 (sessions of four threads through ORFS run, PROBE_DB / PROBE_SPEF / PROBE_SDC set per session)
# probe: pins over 90% of the data slew limit (any corner) and clock pins over 54 ps at TT, with their drivers
set ::env(CORNERS) "slow fast typ"
set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast typ} { read_spef -corner $corner $::env(PROBE_SPEF) }
proc violators {args} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators {*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} { error "report_check_types: $message" }
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name limit slew]} {
      lappend rows [list $name $limit $slew]
    }
  }
  return $rows
}
set_max_transition 288 [current_design]
set_max_transition 1000 -clock_path [all_clocks]
foreach row [violators] { 
  lassign $row name limit slew
  set net [get_nets -of_objects [get_pins $name]]
  set drv [get_pins -of_objects $net -filter "direction == output"]
  puts "PROBE data $name $limit $slew net [get_full_name $net] driver [get_full_name $drv] [get_property [get_cells -of_objects $drv] ref_name] loads [llength [get_pins -of_objects $net -filter {direction == input}]]"
}
set_max_transition 54 -clock_path [all_clocks]
foreach row [violators -corner typ] {
  lassign $row name limit slew
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set drv [get_pins -of_objects $net -filter "direction == output"]
  set dcell [get_cells -of_objects $drv]
  puts "PROBE clock $name $limit $slew clock [get_property $pin is_clock] net [get_full_name $net] driver [get_full_name $drv] [get_property $dcell ref_name] loads [llength [get_pins -of_objects $net -filter {direction == input}]]"
  foreach v [$pin vertices] { puts "PROBE   slews [$v slew_scenes_string rise [sta::scenes] max 0 2]" }
}
report_net -corner typ -digits 2 [get_full_name [get_nets -of_objects [get_pins u_doorbell.lookup_resp_valid\$_SDFF_PP0_/CLK]]]
report_checks -through [get_pins place13117/Y] -corner fast -fields {slew cap input_pins fanout} -digits 2
