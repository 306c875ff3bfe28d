# Read-back of the netlist, the mode constraints and the parasitics of one corner in OpenSTA

source [file join [file dirname [info script]] libraries.tcl]

set ::warnings {}
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
  lappend ::warnings "$id $message"
  ::sta::sta_warn_counted $id $message
}

if {[catch {

  read_corner_libraries $env(VIEW_CORNER)
  read_verilog $env(VIEW_NETLIST)
  link_design tailwind_rve
  puts "netlist: [llength [get_cells *]] cells, [llength [get_ports *]] ports"

  # The constraint views are written in ns and fF, as sign-off read them
  set_cmd_units -time ns -capacitance fF
  set ::warnings {}
  read_sdc $env(VIEW_SDC)
  if {[llength $::warnings]} {
    error "[llength $::warnings] warnings reading $env(VIEW_SDC), first: [lindex $::warnings 0]"
  }
  puts "$env(VIEW_SDC): [llength [all_clocks]] clocks, no unmatched object"

  set ::warnings {}
  read_spef $env(VIEW_SPEF)
  if {[llength $::warnings]} {
    error "[llength $::warnings] warnings reading $env(VIEW_SPEF), first: [lindex $::warnings 0]"
  }
  # Drivers of nets without a load (unread inputs, spare macro outputs) have no
  # wire to annotate. Every other driver must be annotated.
  set annotation $env(VIEW_WORK)/annotation.$env(VIEW_CORNER).txt
  report_parasitic_annotation -report_unannotated > $annotation
  set input [open $annotation r]
  set lines [split [read $input] \n]
  close $input
  if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
    error "no annotation count in $annotation"
  }
  set loaded {}
  foreach name [lrange $lines 1 $count] {
    set name [string trim $name]
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name is neither a pin nor a port"
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]"
  }
  if {![regexp {Found 0 partially unannotated drivers} [join $lines \n]]} {
    error "partly annotated drivers, see $annotation"
  }
  puts "$env(VIEW_SPEF): every loaded net annotated, $count drivers without a load"
  puts "CHECK PASS"

} message]} {
  puts "error: $message"
  puts "CHECK FAIL"
  exit 1
}
