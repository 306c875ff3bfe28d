# probe: core_clk leaf nets on the routed database with an extraction: per load, wire delay from the driver's output and slew at SS
# DB=<odb> SPEF=<spef> openroad -no_init -exit far_loads.tcl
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
set_propagated_clock [all_clocks]
read_spef $env(SPEF)
set block [ord::get_db_block]
proc xy {inst} { set b [$inst getBBox]; return [format "%.1f,%.1f" [expr {([$b xMin]+[$b xMax])/2000.0}] [expr {([$b yMin]+[$b yMax])/2000.0}]] }
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set drv ""; set loads {}
  foreach it [$net getITerms] { if {[$it getIoType] eq "OUTPUT"} {set drv $it} elseif {[$it getIoType] eq "INPUT"} {lappend loads $it} }
  if {$drv eq "" || ![llength $loads]} continue
  if {![regexp {^BUF} [[[$drv getInst] getMaster] getName]]} continue
  set leaf 1
  foreach l $loads { if {[regexp {^(BUF|INV|HB)} [[[$l getInst] getMaster] getName]]} {set leaf 0; break} }
  if {!$leaf} continue
  set dpin [sta::find_pin "[[$drv getInst] getName]/Y"]
  set t0 [get_property $dpin arrival_max_rise]
  if {![string is double -strict $t0]} continue
  foreach l $loads {
    set pin [sta::find_pin "[[$l getInst] getName]/[[$l getMTerm] getName]"]
    set t [get_property $pin arrival_max_rise]
    if {![string is double -strict $t]} continue
    set w [expr {$t - $t0}]
    set kind [expr {[regexp {^ICG} [[[$l getInst] getMaster] getName]] ? "gate" : "reg"}]
    if {$w >= 15 || $kind eq "gate"} {
      puts [format "LOAD %s %s drv@%s n=%d %s %s@%s wire %.1f slew %.1f" [$net getName] [[[$drv getInst] getMaster] getName] [xy [$drv getInst]] [llength $loads] $kind [[$l getInst] getName] [xy [$l getInst]] $w [get_property $pin slew_max]]
    }
  }
}
