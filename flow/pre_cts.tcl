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
