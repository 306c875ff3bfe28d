# probe: every core_clk leaf buffer at SS on placement estimates: fanout, input and output arrival, its own delay, latest free and gated register below it, worst gate-clone delay, place; DB=<odb> openroad -no_init -exit probe_leaves.tcl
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
set block [ord::get_db_block]
proc arr {name} { set p [sta::find_pin $name]; if {$p eq ""} {return 0}; return [get_property $p arrival_max_rise] }
puts "LEAF name fanout in out delay latest_sink gated_latest icg_delay_max x y"
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {![string match clkbuf_leaf_*core_clk* $n] && ![string match leaf_split* $n]} continue
  set net [[$inst findITerm Y] getNet]
  set latest 0; set glatest 0; set icgmax 0; set fan 0
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    incr fan
    set li [$it getInst]; set m [[$li getMaster] getName]
    if {[string match ICG* $m]} {
      set g [arr "[$li getName]/GCLK"]
      set d [expr {$g - [arr "[$li getName]/CLK"]}]
      if {$d > $icgmax} {set icgmax $d}
      set gnet [[$li findITerm GCLK] getNet]
      foreach r [$gnet getITerms] { if {[$r isInputSignal]} { set a [arr "[[$r getInst] getName]/[[$r getMTerm] getName]"]; if {$a > $glatest} {set glatest $a} } }
    } else {
      set a [arr "[$li getName]/[[$it getMTerm] getName]"]; if {$a > $latest} {set latest $a}
    }
  }
  set in [arr "$n/A"]; set out [arr "$n/Y"]
  lassign [$inst getLocation] x y
  puts [format "LEAF %s %d %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f" $n $fan $in $out [expr {$out-$in}] $latest $glatest $icgmax [expr {$x/1000.0}] [expr {$y/1000.0}]]
}
