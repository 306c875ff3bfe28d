# Leaf net of the worst clock-pin slew of release_4 at TT (run record release_4): driver, loads and their places in DBU (1000 per um)
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} { foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} { read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib*] 0] } }
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $env(DB)
read_spef $env(SPEF)
cd /work/rel4
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set pin [get_pins {u_host_axi.u_write_fifo.u_sync_write_pointer.g_bit[0].u_stage2/CLK}]
set net [get_nets -of_objects $pin]
puts "NET [get_full_name $net]"
set drv [get_pins -of_objects $net -filter "direction==output"]
puts "DRIVER [get_full_name $drv] [get_property [get_cells -of_objects $drv] ref_name] slew [get_property $pin slew_max_rise]"
set inst [sta::sta_to_db_inst [get_cells -of_objects $drv]]
puts "DRVLOC [$inst getLocation]"
foreach p [get_pins -of_objects $net -filter "direction==input"] { puts "LOAD [get_full_name $p] [[sta::sta_to_db_inst [get_cells -of_objects $p]] getLocation]" }
set upnet [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $drv] -filter "direction==input"]]
puts "UPNET [get_full_name $upnet]"
set dbnet [sta::sta_to_db_net $net]
puts "LEAFNET loads [llength [get_pins -of_objects $net -filter direction==input]] wire [expr {[[$dbnet getWire] getLength] / 1000.0}] um cap [sta::format_capacitance [$net capacitance [sta::cmd_corner] max] 3]"
foreach p [get_pins -of_objects $net -filter "direction==input"] { puts "SLEW [get_full_name $p] [get_property $p slew_max_rise]" }
