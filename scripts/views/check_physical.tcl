# Read-back of the netlist with physical cells in OpenROAD, against the kit's LEF

set platform $env(FLOW_HOME)/platforms/asap7

if {[catch {

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $env(VIEW_NETLIST)
  link_design tailwind_rve

  set block [ord::get_db_block]
  set total 0
  set physical 0
  foreach inst [$block getInsts] {
    incr total
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      incr physical
    }
  }
  if {!$physical} {
    error "no physical cell in $env(VIEW_NETLIST)"
  }
  puts "$env(VIEW_NETLIST): $total instances, $physical of them physical, [llength [$block getBTerms]] ports"
  puts "CHECK PASS"

} message]} {
  puts "error: $message"
  puts "CHECK FAIL"
  exit 1
}
