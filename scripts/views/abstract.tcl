# Abstract LEF and netlists of the routed block

set block_db $env(VIEW_DB)
set out_dir $env(VIEW_DIR)

if {[catch {

  read_db $block_db
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]

  # Keep-out, from the routing obstructions that scripts/keepout.tcl puts on every layer
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$keepout eq ""} {
      set keepout $rect
    } elseif {$rect ne $keepout} {
      error "routing obstructions differ ($rect against $keepout), so the keep-out is not one square"
    }
  }
  if {$keepout eq ""} {
    error "the database has no routing obstruction, so no keep-out"
  }
  lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
  if {$keepout_x1 != [$die xMax] || $keepout_y1 != [$die yMax]} {
    error "the keep-out $keepout is not in the north-east corner"
  }

  # Netlists, with and without the physical cells
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]
          || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/tailwind_rve.v
  write_verilog $out_dir/tailwind_rve_physical.v

  # Abstract
  # write_abstract_lef obstructs the whole outline on every layer that holds a
  # shape. That would cover the M9 supply pins and leave nothing for the chip's
  # grid, so M8, M9 and Pad are rewritten below: the block's own M8 straps, and
  # the keep-out on every routing and cut layer.
  set raw $out_dir/tailwind_rve.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  proc rect_text {x0 y0 x1 y1} {
    global microns
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x0 / $microns}] [expr {$y0 / $microns}] \
      [expr {$x1 / $microns}] [expr {$y1 / $microns}]]
  }

  set rewritten {M8 M9 Pad}
  set obstructions [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] eq "M8"} {
          dict lappend obstructions M8 [rect_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![dict exists $obstructions M8]} {
    error "no M8 supply strap found"
  }
  set keepout_layers 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      dict lappend obstructions [$layer getName] [rect_text {*}$keepout]
      incr keepout_layers
    }
  }

  set input [open $raw r]
  set text [read $input]
  close $input
  set lines [split $text \n]
  set start [lsearch -exact $lines "  OBS"]
  set end [lsearch -exact -start $start $lines "  END"]
  if {$start < 0 || $end < 0} {
    error "no OBS section in the abstract that write_abstract_lef wrote"
  }

  set kept {}
  set layer ""
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      if {$layer in $rewritten} {
        continue
      }
      lappend kept $line
    } elseif {$layer ni $rewritten} {
      lappend kept $line
    }
  }
  foreach {layer rects} $obstructions {
    lappend kept "    LAYER $layer ;" {*}$rects
  }

  set output [open $out_dir/tailwind_rve.lef w]
  puts -nonewline $output [join [concat [lrange $lines 0 $start] $kept [lrange $lines $end end]] \n]
  close $output
  file delete $raw

  # Pin sides by port prefix, and the M9 supply pattern
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend supply [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [lindex [lsort -real -index 1 [list [list west $x] [list east [expr {[$die xMax] - $x}]] \
      [list south $y] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    regexp {^([a-z]+_?)} [$bterm getName] -> prefix
    if {[string match *_rst_n [$bterm getName]] || [string match *_clk [$bterm getName]]} {
      set prefix "clocks and resets"
    }
    dict lappend sides "$side $prefix" $x $y
  }
  dict for {key places} $sides {
    set xs [lmap {x y} $places {expr {$x / $microns}}]
    set ys [lmap {x y} $places {expr {$y / $microns}}]
    puts [format "PINS %-6s %-18s %4d  x %.2f to %.2f, y %.2f to %.2f um" [lindex $key 0] [lrange $key 1 end] [expr {[llength $places] / 2}] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  dict for {name shapes} $supply {
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set widths [lsort -unique -real [lmap shape $shapes {expr {([lindex $shape 3] - [lindex $shape 1]) / $microns}}]]
    set starts [lsort -real [lmap shape $shapes {expr {[lindex $shape 1] / $microns}}]]
    set lengths [lsort -unique -real [lmap shape $shapes {expr {([lindex $shape 4] - [lindex $shape 2]) / $microns}}]]
    puts [format "SUPPLY %s %d straps on %s, width %s um, x %.2f to %.2f um, pitch %.2f um, lengths %s um" $name [llength $shapes] \
      [join $layers ,] [join $widths ,] [lindex $starts 0] [lindex $starts end] [expr {[lindex $starts 1] - [lindex $starts 0]}] [join $lengths ,]]
  }
  puts [format "keep-out %.3f %.3f %.3f %.3f um on %d layers" [expr {$keepout_x0 / $microns}] [expr {$keepout_y0 / $microns}] \
    [expr {$keepout_x1 / $microns}] [expr {$keepout_y1 / $microns}] $keepout_layers]
  puts "ABSTRACT PASS"

} message]} {
  puts "error: $message"
  puts "ABSTRACT FAIL"
  exit 1
}
