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
  # grid, so M8, M9 and Pad are rewritten below with the block's own M8 straps.
  # The keep-out belongs to the chip's monitor, so every obstruction is cut
  # back to the outline without it, and an OVERLAP polygon gives that outline.
  set raw $out_dir/tailwind_rve.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  proc rect_text {x0 y0 x1 y1} {
    global microns
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x0 / $microns}] [expr {$y0 / $microns}] \
      [expr {$x1 / $microns}] [expr {$y1 / $microns}]]
  }

  # Parts of a rectangle outside the north-east keep-out
  proc outside_keepout {x0 y0 x1 y1} {
    global keepout_x0 keepout_y0
    set parts {}
    if {$y0 < $keepout_y0} {
      lappend parts [list $x0 $y0 $x1 [expr {min($y1, $keepout_y0)}]]
    }
    if {$y1 > $keepout_y0 && $x0 < $keepout_x0} {
      lappend parts [list $x0 [expr {max($y0, $keepout_y0)}] [expr {min($x1, $keepout_x0)}] $y1]
    }
    return $parts
  }

  proc inside_keepout {x0 y0 x1 y1} {
    global keepout_x0 keepout_y0
    return [expr {$x1 > $keepout_x0 && $y1 > $keepout_y0}]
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
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set layer [[$box getTechLayer] getName]
        if {[inside_keepout {*}$rect]} {
          error "[$net getName] has a $layer shape $rect in the keep-out"
        }
        if {$layer eq "M8"} {
          dict lappend obstructions M8 [rect_text {*}$rect]
        }
      }
    }
  }
  if {![dict exists $obstructions M8]} {
    error "no M8 supply strap found"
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
  set cut 0
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      if {$layer ni $rewritten} {
        lappend kept $line
      }
    } elseif {$layer in $rewritten} {
      continue
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $microns)}}]
      if {[inside_keepout {*}$rect]} {
        incr cut
      }
      foreach part [outside_keepout {*}$rect] {
        lappend kept [rect_text {*}$part]
      }
    } elseif {[string trim $line] ne ""} {
      error "unexpected line in the OBS section: $line"
    }
  }
  foreach {layer rects} $obstructions {
    lappend kept "    LAYER $layer ;" {*}$rects
  }

  # Outline without the keep-out, last because a kit without an OVERLAP layer skips it
  set outline [lmap value [list 0 0 [$die xMax] 0 [$die xMax] $keepout_y0 $keepout_x0 $keepout_y0 \
    $keepout_x0 [$die yMax] 0 [$die yMax]] {format %.3f [expr {$value / $microns}]}]
  lappend kept "    LAYER OVERLAP ;" "     POLYGON  [join $outline { }] ;"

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
          if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            error "supply pin [$bterm getName] is in the keep-out"
          }
          dict lappend supply [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      continue
    }
    foreach bpin [$bterm getBPins] {
      set pin_box [$bpin getBBox]
      if {[inside_keepout [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]} {
        error "pin [$bterm getName] is in the keep-out"
      }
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
  puts [format "keep-out %.3f %.3f %.3f %.3f um left out of the outline, %d obstructions cut back" \
    [expr {$keepout_x0 / $microns}] [expr {$keepout_y0 / $microns}] [expr {$keepout_x1 / $microns}] \
    [expr {$keepout_y1 / $microns}] $cut]
  puts "ABSTRACT PASS"

} message]} {
  puts "error: $message"
  puts "ABSTRACT FAIL"
  exit 1
}
