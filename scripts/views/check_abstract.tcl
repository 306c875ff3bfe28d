# Read-back of the abstract and one timing model in OpenROAD, in a small top around the block

source [file join [file dirname [info script]] port_arcs.tcl]

set platform $env(FLOW_HOME)/platforms/asap7

if {[catch {

  # Ports of the block, from its netlist
  set input [open $env(VIEW_NETLIST) r]
  set declarations {}
  set names {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(wire|assign)\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  close $input
  if {![llength $names]} {
    error "no port declaration in $env(VIEW_NETLIST)"
  }

  # Abstract
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $env(VIEW_LEF)
  set master [[ord::get_db] findMaster tailwind_rve]
  if {$master eq "NULL"} {
    error "the abstract holds no macro tailwind_rve"
  }
  if {[$master getType] ne "BLOCK"} {
    error "tailwind_rve is of class [$master getType], not BLOCK"
  }
  set width [$master getWidth]
  set height [$master getHeight]

  # Supply pins on M9
  foreach supply {VDD VSS} use {POWER GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
      error "no $use pin $supply"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          error "$supply has a shape on [[$box getTechLayer] getName]"
        }
        incr shapes
      }
    }
    if {!$shapes} {
      error "$supply has no shape"
    }
    puts "$supply: $shapes shapes on M9"
  }

  # Obstructions: the whole outline on M1 to M7, the keep-out on every routing and cut layer
  set boxes [dict create]
  foreach box [$master getObstructions] {
    dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $boxes $layer] || [list 0 0 $width $height] ni [dict get $boxes $layer]} {
      error "$layer is not obstructed over the whole outline"
    }
  }
  set keepout ""
  foreach box [dict get $boxes M9] {
    lassign $box x0 y0 x1 y1
    if {$x1 == $width && $y1 == $height && $x1 - $x0 == $y1 - $y0} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    error "no square keep-out in the north-east corner on M9"
  }
  lassign $keepout x0 y0 x1 y1
  set layers 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    set covered 0
    foreach box [expr {[dict exists $boxes [$layer getName]] ? [dict get $boxes [$layer getName]] : {}}] {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      error "the keep-out is not obstructed on [$layer getName]"
    }
    incr layers
  }
  puts [format "keep-out %.2f um square, obstructed on %d layers" [expr {($x1 - $x0) / 1000.0}] $layers]

  # Signal pins against the netlist
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend lef_pins [$mterm getName]
  }

  # Timing model
  read_liberty $env(VIEW_LIB)
  set cell [get_lib_cells -quiet */tailwind_rve]
  if {[llength $cell] != 1} {
    error "the model holds no single cell tailwind_rve"
  }

  # Small top
  set top $env(VIEW_WORK)/views_top.v
  set output [open $top w]
  puts $output "module views_top ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  tailwind_rve u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $top
  link_design views_top

  set missing {}
  foreach pin [get_pins u_block/*] {
    set name [string range [get_full_name $pin] [string length u_block/] end]
    if {$name in {VDD VSS}} {
      continue
    }
    if {$name ni $lef_pins} {
      lappend missing "$name (not in the abstract)"
    } elseif {[catch {get_property $pin lib_pin_name} lib_name] || $lib_name ne $name} {
      lappend missing "$name (not in the model)"
    }
  }
  foreach name $lef_pins {
    if {[llength [get_pins -quiet u_block/$name]] != 1} {
      lappend missing "$name (not in the model or the netlist)"
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] pins differ, first [lindex $missing 0]"
  }
  puts "[llength $lef_pins] signal pins agree in the abstract, the model and the netlist"

  # The model's arcs, with the mode's clocks at the top's clock ports
  set input [open $env(VIEW_SDC) r]
  while {[gets $input line] >= 0} {
    if {[string match "create_clock *" $line]} {
      eval $line
    }
  }
  close $input

  # Ideal clocks would take the block's own tree latency off the capture edge
  # (OpenSTA's macro clock tree delay), so the top's clocks are propagated, as
  # after its tree.
  set_propagated_clock [all_clocks]
  set output [open $env(VIEW_ARCS) w]
  foreach spec $env(VIEW_PORTS) {
    set port [get_ports [lindex [split $spec :] 0]]
    foreach clock [all_clocks] {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock -add_delay $port
      } else {
        set_output_delay 0 -clock $clock -add_delay $port
      }
    }
    foreach line [port_arcs $spec] {
      puts $output "model none $line"
    }
  }
  close $output
  puts "CHECK PASS"

} message]} {
  puts "error: $message"
  puts "CHECK FAIL"
  exit 1
}
