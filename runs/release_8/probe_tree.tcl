# probe: core_clk register tree at SS on placement estimates: every tree buffer with its depth, place, fanout, output arrival and latest register, sorted by that; DB=<odb> openroad -no_init -exit probe_tree.tcl (run from the repository root)
# place, fanout and output arrival; the chains of the latest leaves. DB=<odb> openroad -no_init -exit tree_probe.tcl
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
proc xy {inst} { set b [$inst getBBox]; return [list [expr {[$b xMin]/1000.0}] [expr {[$b yMin]/1000.0}]] }
proc driver_of {net} { foreach it [$net getITerms] { if {[$it isOutputSignal]} { return [$it getInst] } }; return "" }
# walk the tree from the root buffer
set root [$block findNet core_clk_root]
set pending [list [list $root 0]]
set rows {}
set leafmax {}
while {[llength $pending]} {
  lassign [lindex $pending end] net depth
  set pending [lrange $pending 0 end-1]
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $m]} {
      set out [$inst findITerm Y]
      set onet [$out getNet]
      if {$onet eq "NULL"} continue
      set regs 0; set fan 0; set amax 0.0
      foreach s [$onet getITerms] {
        if {[$s isInputSignal]} {
          incr fan
          if {[[$s getMTerm] getName] eq "CLK"} {
            incr regs
            set a [get_property [sta::find_pin "[[$s getInst] getName]/CLK"] arrival_max_rise]
            if {$a ne "" && $a > $amax} { set amax $a }
          }
        }
      }
      set aout [get_property [sta::find_pin "[$inst getName]/Y"] arrival_max_rise]
      set d [driver_of $net]
      lassign [xy $inst] x y
      lassign [xy $d] dx dy
      lappend rows [list [$inst getName] $m [expr {$depth+1}] $x $y $fan $regs $aout $amax [$d getName] [expr {abs($x-$dx)+abs($y-$dy)}]]
      lappend pending [list $onet [expr {$depth+1}]]
    }
  }
}
puts "name master depth x y fanout regs out_arrival reg_max driver hop_um"
foreach r [lsort -real -decreasing -index 8 $rows] {
  puts [format "%s %s %d %.1f %.1f %d %d %.1f %.1f %s %.1f" {*}$r]
}
