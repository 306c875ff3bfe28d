#!/usr/bin/env tclsh
# Port arcs of each timing model against the block's own, from the arcs files of the views

set run ""
set files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  if {[lindex $argv $index] eq "--run"} {
    incr index
    set run [lindex $argv $index]
  } else {
    lappend files [lindex $argv $index]
  }
}

# block_MODE_CORNER.arcs: "block DERATE PORT ARC CLOCK PS"; model_MODE_CORNER.arcs: "model none ..."
set values [dict create]
set cases {}
set unchecked {}
foreach file $files {
  if {![regexp {(block|model)_(\w+)_(SS|TT|FF)\.arcs$} [file tail $file] -> source mode corner]} {
    puts "error: $file is not an arcs file"
    exit 1
  }
  if {"$mode $corner" ni $cases} {
    lappend cases "$mode $corner"
  }
  if {![file exists $file]} {
    lappend unchecked "$mode $corner ($source arcs missing)"
    continue
  }
  set input [open $file r]
  while {[gets $input line] >= 0} {
    lassign $line from derate port arc clock value
    dict set values [list $mode $corner $port $arc $clock] $from/$derate $value
  }
  close $input
}

puts "# Port arcs of the Liberty models against the block (ps), made by scripts/views/compare_arcs.tcl"
puts "# run: $run"
puts "# model: the view read in a small top with propagated clocks; block: the routed netlist with its"
puts "# extracted parasitics, with the sign-off derates and without them; delta: model minus block with derates"
puts [format "%-6s %-3s %-16s %-20s %-9s %9s %9s %9s %9s" mode corner port arc clock model block block_nd delta]
set missing 0
dict for {key sources} $values {
  lassign $key mode corner port arc clock
  set model [expr {[dict exists $sources model/none] ? [dict get $sources model/none] : "-"}]
  set block [expr {[dict exists $sources block/sign-off] ? [dict get $sources block/sign-off] : "-"}]
  set plain [expr {[dict exists $sources block/none] ? [dict get $sources block/none] : "-"}]
  if {$model eq "-" || $block eq "-"} {
    incr missing
    set delta "-"
  } else {
    set delta [format %.1f [expr {$model - $block}]]
  }
  puts [format "%-6s %-3s %-16s %-20s %-9s %9s %9s %9s %9s" $mode $corner $port $arc $clock $model $block $plain $delta]
}
foreach case $unchecked {
  puts "UNCHECKED $case"
}
if {$missing} {
  puts "note: $missing arcs are in only one of the model and the block"
}
