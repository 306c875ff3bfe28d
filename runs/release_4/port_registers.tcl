# Port registers of core_clk at SS on placement estimates: arrival against the mean, and their tree point
set platform $env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
foreach vt {LVT RVT SLVT} { foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} { read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*] 0] } }
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $env(DB)
cd $env(PROJECT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
estimate_parasitics -placement
set clk core_clk
set sum 0; set n 0
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clk] -cells] -filter "is_clock==1"] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || $a eq "INF"} continue
  set sum [expr {$sum + $a}]; incr n
}
set mean [expr {$sum / $n}]
puts [format "MEAN %s %.1f over %d registers (sta: %s)" $clk $mean $n [mean_clock_arrival $clk]]
set ins [get_ports {net_* db_* cq_*} -filter "direction==input"]
set outs [get_ports {net_* db_* cq_*} -filter "direction==output"]
set regs {}
foreach path [find_timing_paths -from $ins -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set p [get_property $path endpoint]
  lappend regs [get_cells -of_objects $p]
}
foreach path [find_timing_paths -to $outs -group_path_count 100000 -endpoint_path_count 1] {
  set p [get_property $path startpoint]
  if {[get_property $p is_port]} continue
  lappend regs [get_cells -of_objects $p]
}
puts "PORTREGS [llength $regs]"
set seen {}
foreach cell $regs {
  set name [get_full_name $cell]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set pin [get_pins -of_objects $cell -filter "is_clock==1"]
  if {[llength $pin] != 1} continue
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || $a eq "INF"} continue
  set drv [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  set loc [[sta::sta_to_db_inst $cell] getLocation]
  puts [format "PORTREG %.1f %+.1f %s %s %s %s" $a [expr {$a - $mean}] $name [get_full_name $drv] [get_property $drv ref_name] $loc]
}
