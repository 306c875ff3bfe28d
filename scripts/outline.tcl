# Die and core outline from the scan netlist's instance area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The outline is sized for the scan netlist, so plain flops mean that the
# swap after synthesis was skipped.
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    utl::error FLW 11 "outline: [$inst getName] is still a plain flop; run the synthesis target of flow/flow.mk"
  }
}

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The specification's starting utilization counts standard cells and macros
# over the core less the keep-out.
set utilization 0.52
set margin 2.16
set target [expr {$instance_area / $utilization}]

# A die of 2H by H with a keep-out of side H/3 in one corner leaves
# (2H - 2m)(H - 2m) - (H/3 - m)^2 of core, which is solved for H.
set a [expr {17.0 / 9.0}]
set b [expr {-16.0 * $margin / 3.0}]
set c [expr {3.0 * $margin * $margin - $target}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Height in steps of six rows, so that the keep-out side H/3 falls on two
# rows and ten sites exactly.
set step 1.62
set height [expr {ceil($height / $step) * $step}]
set width [expr {2.0 * $height}]
set keepout [expr {$height / 3.0}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set core_free [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($keepout - $margin) ** 2}]
utl::info FLW 10 [format "outline: instances %.0f um2, die %.3f x %.3f um, keep-out %.3f um, utilization %.1f%%" \
  $instance_area $width $height $keepout [expr {100.0 * $instance_area / $core_free}]]
