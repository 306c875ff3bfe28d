# Macro clock pins off the clock nets

# The tree builder puts the SRAMs and register files on a macro tree of
# their own, balanced apart from the registers. Their clock pins come off
# here and are hung on the register tree by flow/post_cts.tcl.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set clock_pins [lsort -unique [lmap pin [get_lib_pins -quiet -filter "is_clock==1" */[$master getName]/*] {get_full_name $pin}]]
  foreach pin_name $clock_pins {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 60 "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off their clock nets"

# Buffers that repair left on a clock port's net come off, their loads back
# on the port's net
proc strip_port_buffers {clock} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock] getNet]
  set stripped 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^BUF} [[$inst getMaster] getName]] || [$inst getName] eq "${clock}_root_buffer"} {
        continue
      }
      set buffered [[$inst findITerm Y] getNet]
      foreach load [$buffered getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $buffered
      incr stripped
      set found 1
      break
    }
  }
  return $stripped
}

# Root buffers at the clock pins
# Placement repair leaves its own buffers on the clock port nets, and the
# port's driver then charges a long wire to the middle of the die. Those
# buffers come off, and one large buffer at each pin drives a root net that
# the tree builder starts from (CTS_ARGS names the root nets).
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach clock {core_clk host_clk ring_clk} {
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set stripped [strip_port_buffers $clock]

  set buffer [odb::dbInst_create $block $root_master "${clock}_root_buffer"]
  set root [odb::dbNet_create $block "${clock}_root"]
  $root setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $root
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$root_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$root_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 65 "pre_cts: $clock drives ${clock}_root through one buffer at its pin, $stripped placement buffers taken off"
}

# Gate clones beside their registers, and their test enable
source flow/clone_gates.tcl
source flow/scan_enable.tcl
detailed_placement
