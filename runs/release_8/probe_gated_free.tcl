# probe: core_clk register clock arrivals at SS on placement estimates, split into registers behind a gate clone and free ones; DB=<odb> openroad -no_init -exit probe_gated_free.tcl (run from the repository root)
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
estimate_parasitics -placement
set gated {}; set free {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match ICG* $ref] || [string match fake* $ref]} continue
  set a [get_property $pin arrival_max_rise]
  set net [get_nets -of_objects $pin]
  set drv [get_property [lindex [get_pins -of_objects $net -filter "direction == output"] 0] full_name]
  if {[string match *icg* $drv] || [string match *GCLK $drv]} { lappend gated $a } else { lappend free $a }
}
proc q {l f} { set s [lsort -real $l]; return [format %.1f [lindex $s [expr {int($f*([llength $s]-1))}]]] }
foreach {name l} [list gated $gated free $free] {
  puts "GROUP $name count [llength $l] min [q $l 0] p5 [q $l 0.05] median [q $l 0.5] p95 [q $l 0.95] max [q $l 1.0]"
}
