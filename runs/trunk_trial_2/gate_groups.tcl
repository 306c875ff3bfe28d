# Probe of the gate clone groups that flow/clone_gates.tcl makes on a placed database, for several limits
# Run: PROBE_DB=.../3_place.odb openroad -exit -no_init -threads 4 runs/trunk_trial_2/gate_groups.tcl from the project's root.
# A group's wire is estimated as its half perimeter times 1.5, at 0.172 fF/um (M5 of the platform's setRC.tcl).

read_db $env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clone_gates.tcl

proc percentiles {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set picks {}
  foreach fraction {0.0 0.1 0.5 0.9 1.0} {
    lappend picks [format %.1f [lindex $sorted [expr {min($count - 1, int($fraction * $count))}]]]
  }
  return [join $picks " / "]
}

set limits {{24 40} {24 60} {32 60} {32 80} {48 80}}
puts "GROUPS limit span | gates of all clocks | registers min/p10/median/p90/max | half perimeter um | load fF"
foreach pair $limits {
  lassign $pair limit span_um
  set span [expr {round($span_um * $dbu)}]
  set sizes {}
  set perimeters {}
  set loads {}
  set total_gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *_clone_* [$inst getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    # gate and clones share CLK, so the sinks of all of them are the gate's group
    set sinks {}
    foreach clock_pin [$clock_net getITerms] {
      set gate [$clock_pin getInst]
      if {[$gate getName] ne [$inst getName] && [string first "[$inst getName]_clone_" [$gate getName]] != 0} {
        continue
      }
      set gated [[$gate findITerm GCLK] getNet]
      if {$gated eq "NULL"} {
        continue
      }
      foreach iterm [$gated getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend sinks [list $iterm {*}[sink_center $iterm]]
        }
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    foreach group [split_sinks $sinks $limit $span] {
      incr total_gates
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      lappend sizes [llength $group]
      lappend perimeters $perimeter
      lappend loads [expr {[llength $group] * 0.49 + $perimeter * 1.5 * 0.172}]
    }
  }
  set large 0
  foreach size $sizes {
    if {$size > 8} {
      incr large
    }
  }
  puts "GROUPS $limit $span_um | $total_gates ($large over 8 registers) | [percentiles $sizes] | [percentiles $perimeters] | [percentiles $loads]"
}
