# Probe (release_5): clock arrival at each macro clock pin against the first 41 or so registers found in the fan-in of its other input pins, one corner a session
set corner $env(X_CORNER)
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $env(X_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $env(X_SPEF)
proc ps {v} { return [expr {$v * [sta::unit_scale time] / 1e-12}] }
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set name [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set clocks [lmap c [get_property $pin clocks] {get_name $c}]
    set arrival [ps [get_property $pin arrival_max_rise]]
    # writers: registers in the fan-in of the macro's data/address pins on the same clock
    set writers {}
    foreach dpin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $dpin is_clock]} continue
      foreach start [get_fanin -to $dpin -startpoints_only -flat] {
        if {[get_property $start direction] eq "input" && [string match */CLK [get_full_name $start]]} {
          lappend writers $start
        }
      }
      if {[llength $writers] > 40} break
    }
    set wa {}
    foreach w [lsort -unique $writers] {
      set a [get_property $w arrival_max_rise]
      if {[string is double -strict $a]} { lappend wa [ps $a] }
    }
    set wmean [expr {[llength $wa] ? [tcl::mathop::+ {*}$wa] / [llength $wa] : 0}]
    puts [format "TAP %-70s %-6s %-10s arrival %6.1f writers %3d mean %6.1f min %6.1f max %6.1f" $name [get_full_name $pin] $clocks $arrival [llength $wa] $wmean [expr {[llength $wa] ? min(1e9,[tcl::mathfunc::min {*}$wa]) : 0}] [expr {[llength $wa] ? [tcl::mathfunc::max {*}$wa] : 0}]]
  }
}
