# probe: core_clk register arrivals at SS on placement estimates before and after a BUFx24 repeater half way along the root net; DB=<odb> openroad -no_init -exit probe_root_repeater.tcl (run from the repository root)
set platform $env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $env(DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
proc measure {label} {
  estimate_parasitics -placement
  set sum 0.0; set n 0; set mx 0.0; set mn 1e9
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || [string match fake* $ref]} continue
    set a [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $a}]; incr n
    set mx [expr {max($mx, $a)}]; set mn [expr {min($mn, $a)}]
  }
  puts [format "MEASURE %s registers %d earliest %.1f mean %.1f latest %.1f clkbuf_0/A %.1f (slew %.1f) clkbuf_0/Y %.1f" $label $n $mn [expr {$sum/$n}] $mx \
    [get_property [sta::find_pin clkbuf_0_core_clk_root/A] arrival_max_rise] [get_property [sta::find_pin clkbuf_0_core_clk_root/A] slew_max] [get_property [sta::find_pin clkbuf_0_core_clk_root/Y] arrival_max_rise]]
}
measure base
set block [ord::get_db_block]
set root [$block findNet core_clk_root]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set rep [odb::dbInst_create $block $master core_clk_root_repeater]
set net [odb::dbNet_create $block core_clk_root_repeated]
$net setSigType CLOCK
foreach name {clkbuf_0_core_clk_root clkbuf_regs_1_} {
  set it [[$block findInst $name] findITerm A]
  $it disconnect
  $it connect $net
}
[$rep findITerm A] connect $root
[$rep findITerm Y] connect $net
lassign [[$block findInst core_clk_root_buffer] getLocation] x0 y0
lassign [[$block findInst clkbuf_0_core_clk_root] getLocation] x1 y1
$rep setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
$rep setPlacementStatus PLACED
measure repeater
