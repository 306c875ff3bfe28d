# probe: the core_clk root net routed again globally on the trunk-stage database, one variant a session
# DB=<odb> VARIANT=base|wide|narrow67|wide_s1 openroad -no_init -exit root_route.tcl
set_thread_count 4
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $env(DB)
read_sdc /work/rel8/constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform/fastroute.tcl
source /work/rel8/flow/clock_trunk.tcl
set block [ord::get_db_block]
proc show {label} {
  estimate_parasitics -global_routing
  foreach p {core_clk_root_buffer/Y clkbuf_0_core_clk_root/A clkbuf_0_core_clk_root/Y clkbuf_regs_1_/A clkbuf_regs_1_/Y} {
    set pin [sta::find_pin $p]
    puts [format "ARR %s %s %.1f slew %.1f" $label $p [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
}
show before
global_route -start_incremental
set net [$block findNet core_clk_root]
switch $env(VARIANT) {
  base { set nets [clock_trunk_route [list $net] ROOT_DEFAULT M4 M7 1] ; $block findNet core_clk_root; set n [$block findNet core_clk_root]; $n setNonDefaultRule [$block findNonDefaultRule ROOT_DEFAULT]; set_routing_layers -clock M4-M7 }
  wide { clock_trunk_route [list $net] CLOCK_TRUNK M6 M7 3 }
  narrow67 { set nets [clock_trunk_route [list $net] ROOT_N M6 M7 1] ; [$block findNet core_clk_root] setNonDefaultRule NULL }
  wide_s1 {
    create_ndr -name ROOT_W -width {M6 *3 M7 *3} -spacing *1
    clock_trunk_route [list $net] ROOT_W M6 M7 3
  }
}
global_route -end_incremental -verbose
write_guides guides_$env(VARIANT).txt
show $env(VARIANT)
