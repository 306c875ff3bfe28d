# probe run for release_10 (sessions of four threads through ORFS run, PROBE_DB / PROBE_SPEF / PROBE_SDC set per session)
# probe: clock-pin slew at TT of the far register of clknet_leaf_97, flow extraction, typ corner only
set ::env(CORNERS) "typ"
set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
source $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner typ $::env(PROBE_SPEF)
foreach p {u_doorbell.lookup_resp_valid$_SDFF_PP0_/CLK clkbuf_leaf_97_core_clk_root_regs/Y clkbuf_leaf_97_core_clk_root_regs/A} {
  set pin [get_pins $p]
  foreach v [$pin vertices] { puts "PROBE $p rise [$v slew_scenes_string rise [sta::scenes] max 0 2] fall [$v slew_scenes_string fall [sta::scenes] max 0 2]" }
  puts "PROBE $p slew_max [get_property $pin slew_max] is_clock [get_property $pin is_clock]"
}
set_max_transition 54 -clock_path [all_clocks]
report_check_types -max_slew -violators -corner typ
set_max_transition 54 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -corner typ
set t [sta::redirect_string_end]
foreach line [lrange [split $t \n] 0 40] { puts "PROBE D $line" }
