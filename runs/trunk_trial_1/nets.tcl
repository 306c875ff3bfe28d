# Probe (run record trunk_trial_1): walks the core_clk tree from the root buffer and writes trunk_nets.txt (net, wire delay in ps)
# for every net whose loads are all buffers, inverters or clock gates. Run: X_THR=340 X_SPEF=... openroad -exit nets.tcl
source base.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# walk the core tree from the port, down through buffers/ICGs
set late_thr $env(X_THR)
array set info {}
proc walk {net depth path} {
  global block info late late_thr
  set odbnet [sta::sta_to_db_net $net]
  set drv ""
  foreach dp [get_pins -of_objects $net -filter "direction == output"] { set drv $dp }
  set t0 0.0
  if {$drv ne ""} { set t0 [get_property $drv arrival_max_rise] }
  set wmax 0.0
  set nonleaf 1
  foreach ld [get_pins -of_objects $net -filter "direction == input"] {
    set a [get_property $ld arrival_max_rise]
    if {![string is double -strict $a]} continue
    set w [expr {$a - $t0}]
    if {$w > $wmax} { set wmax $w }
    if {[catch {set cell [get_cells -of_objects $ld]; set ref [get_property $cell ref_name]} e]} { puts "DBG load [get_full_name $ld]: $e"; continue }
    if {[regexp {^(BUF|INV|ICG|HB|CKINV)} $ref]} {
      set onet ""
      foreach op [get_pins -of_objects $cell -filter "direction == output"] { catch {set onet [get_nets -of_objects $op]} }
      if {$onet ne "" && $onet ne "NULL"} { walk $onet [expr {$depth+1}] [concat $path [list [get_full_name $net]]] }
    } else {
      set nonleaf 0
      if {$a > $late_thr} {
        foreach p [concat $path [list [get_full_name $net]]] { incr late($p) }
      }
    }
  }
  if {$nonleaf} { lappend ::trunk [list [get_full_name $net] $wmax] }
  set info([get_full_name $net]) [list $depth $wmax [llength [get_pins -of_objects $net -filter "direction == input"]] [expr {$drv eq "" ? "port" : [get_property [get_cells -of_objects $drv] ref_name]}]]
}
array set late {}
set ::trunk {}
set rn [get_nets -of_objects [get_pins core_clk_root_buffer/A]]; puts "ROOT [get_full_name $rn]"; walk $rn 0 {}
set rows {}
foreach n [array names late] { lappend rows [list $n $late($n) {*}$info($n)] }
foreach r [lsort -integer -index 1 -decreasing $rows] { puts [format "LATE %-45s late %5d depth %d wire %.1f fo %d drv %s" {*}$r] }
set rows {}
foreach n [array names info] { lappend rows [list $n {*}$info($n)] }
foreach r [lrange [lsort -real -index 2 -decreasing $rows] 0 40] { puts [format "WIRE %-45s depth %d wire %.1f fo %d drv %s" {*}$r] }

set f [open trunk_nets.txt w]
foreach t $::trunk { puts $f $t }
close $f
