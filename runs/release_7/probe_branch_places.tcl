# probe: where the late core_clk branch and its loads lie; DB=<odb> openroad -no_init -exit probe_branch_places.tcl
read_db $env(DB)
set block [ord::get_db_block]
foreach name {clkbuf_4_15_0_core_clk_root_regs wire15813 clkbuf_leaf_0_core_clk_root_regs clkbuf_2_3_0_core_clk_root_regs} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { puts "$name: none"; continue }
  set box [$inst getBBox]
  puts [format "%s %s at %.1f %.1f" $name [[$inst getMaster] getName] [expr {[$box xMin]/1000.0}] [expr {[$box yMin]/1000.0}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      set xs {}; set ys {}; set names {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          set b [[$sink getInst] getBBox]
          lappend xs [expr {[$b xMin]/1000.0}]; lappend ys [expr {[$b yMin]/1000.0}]
          lappend names [[$sink getInst] getName]
        }
      }
      puts [format "  drives %d: x %.1f..%.1f y %.1f..%.1f  e.g. %s" [llength $xs] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [lrange $names 0 4]]
    }
  }
}
