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

  # Outline: the OVERLAP polygon of the LEF text, the die without a square in
  # the north-east corner. The kit's technology LEF has no OVERLAP layer, so
  # OpenROAD skips the polygon and the text is read here.
  set input [open $env(VIEW_LEF) r]
  set text [read $input]
  close $input
  if {![regexp {LAYER OVERLAP ;\s*POLYGON\s+([^;]*);} $text -> points]} {
    error "no OVERLAP polygon in the abstract"
  }
  set points [lmap value $points {expr {round($value * 1000)}}]
  if {[llength $points] != 12} {
    error "the outline has [expr {[llength $points] / 2}] corners, not 6"
  }
  lassign $points ax ay bx by cx cy dx dy ex ey fx fy
  set x0 $dx
  set y0 $dy
  if {[list $ax $ay $bx $by $cx $cy $ex $ey $fx $fy] ne [list 0 0 $width 0 $width $y0 $x0 $height 0 $height]
      || $x0 <= 0 || $y0 <= 0 || $width - $x0 != $height - $y0} {
    error "the outline [join $points { }] is not the [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um outline without a north-east square"
  }
  set x1 $width
  set y1 $height

  # Obstructions: M1 to M7 over the outline, nothing in the keep-out
  set boxes [dict create]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    if {$bx1 > $x0 && $by1 > $y0} {
      error "a $layer obstruction ($bx0 $by0 $bx1 $by1) reaches into the keep-out"
    }
    dict lappend boxes $layer [list $bx0 $by0 $bx1 $by1]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $boxes $layer] || [list 0 0 $width $y0] ni [dict get $boxes $layer]
        || [list 0 $y0 $x0 $height] ni [dict get $boxes $layer]} {
      error "$layer is not obstructed over the outline without the keep-out"
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMax] > $x0 && [$box yMax] > $y0} {
          error "pin [$mterm getName] has a shape in the keep-out"
        }
      }
    }
  }
  puts [format "keep-out %.2f um square left out of the outline, with no obstruction or pin in it" \
    [expr {($x1 - $x0) / 1000.0}]]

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
