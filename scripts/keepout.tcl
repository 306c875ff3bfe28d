# Keep-out for the die's thermal and process monitor: a square of side one
# sixth of the width in the north-east corner, blocked on every layer

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set side [expr {([$die xMax] - [$die xMin]) / 6}]
set keepout_x [expr {[$die xMax] - $side}]
set keepout_y [expr {[$die yMax] - $side}]

# Placement
odb::dbBlockage_create $block $keepout_x $keepout_y [$die xMax] [$die yMax]

# Rows under the keep-out are shortened to end at its west edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set site_count [expr {($keepout_x - [$box xMin]) / $spacing}]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if {$site_count > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $site_count $spacing
  }
}

# Routing, on every routing layer of the kit
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer $keepout_x $keepout_y [$die xMax] [$die yMax]
}

utl::info FLW 20 [format "keep-out: %.3f um square at (%.3f, %.3f)" \
  [expr {double($side) / [$block getDbUnitsPerMicron]}] \
  [expr {double($keepout_x) / [$block getDbUnitsPerMicron]}] \
  [expr {double($keepout_y) / [$block getDbUnitsPerMicron]}]]
