# Tree step of the flow up to the built tree, then arrivals at SS (run record clock_tree_3)
set platform $env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
foreach vt {LVT RVT SLVT} { foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} { read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*] 0] } }
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $env(PLACED).odb
read_sdc $env(PLACED).sdc
source $env(PROJECT)/flow/wire_rc.tcl
cd $env(PROJECT)
source flow/pre_cts.tcl
repair_clock_inverters
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
clock_tree_synthesis {*}$env(TREE_ARGS)
estimate_parasitics -placement
detailed_placement
source $env(POST_PART)
write_db $env(OUT_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set c SS
foreach clk {core_clk host_clk ring_clk} {
  array unset a
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clk] -cells] -filter "is_clock==1"] {
    set net [get_nets -of_objects $pin]
    set drv [get_pins -of_objects $net -filter "direction==output"]
    set cell [get_property [get_cells -of_objects $drv] ref_name]
    set kind [expr {[string match ICG* $cell] ? "gated" : "free"}]
    set arr [get_property $pin arrival_max_rise]
    if {$arr eq "" || $arr eq "INF"} continue
    lappend a($kind) $arr
    lappend a(all) $arr
  }
  foreach kind [lsort [array names a]] {
    set l [lsort -real $a($kind)]
    set n [llength $l]
    puts [format "SPLIT %s %s %s n=%d min=%.1f p5=%.1f median=%.1f p95=%.1f max=%.1f" $c $clk $kind $n [lindex $l 0] [lindex $l [expr {$n/20}]] [lindex $l [expr {$n/2}]] [lindex $l [expr {$n*19/20}]] [lindex $l end]]
  }
}
