# Power grid trial on a placed database. The grid is built by GRID_TCL
# (default scripts/pdn.tcl) on the tapcell database, exactly as the floorplan
# stage builds it, and its special wires and supply pins then replace those
# of the placed database. Built on the placed database itself, pdngen would
# drop vias next to the placed cells and differ from the flow.
#   GRID_TAPCELL=2_3_floorplan_tapcell.odb GRID_IN=3_place.odb \
#   GRID_OUT=trial/3_place.odb openroad -no_init -exit scripts/grid_trial.tcl

# Grid on the tapcell database
read_db $::env(GRID_TAPCELL)
set grid_tcl scripts/pdn.tcl
if {[info exists ::env(GRID_TCL)]} {
  set grid_tcl $::env(GRID_TCL)
}
source $grid_tcl
pdngen
set source_block [ord::get_db_block]

# Placed database beside it
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(GRID_IN)
set block [[$placed_db getChip] getBlock]
set tech [$placed_db getTech]

# Old grid and supply pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Copy of the new grid
set via_count 0
set wire_count 0
foreach name {VDD VSS} {
  set source_net [$source_block findNet $name]
  set net [$block findNet $name]
  foreach source_wire [$source_net getSWires] {
    set wire [odb::dbSWire_create $net [$source_wire getWireType]]
    foreach box [$source_wire getWires] {
      set shape [$box getWireShapeType]
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set tech_via [$box getTechVia]
        if {$tech_via ne "NULL" && $tech_via ne ""} {
          set via [$tech findVia [$tech_via getName]]
        } else {
          set source_via [$box getBlockVia]
          set via [$block findVia [$source_via getName]]
          if {$via eq "NULL" || $via eq ""} {
            set via [odb::dbVia_copy $block $source_via]
          }
        }
        odb::dbSBox_create $wire $via $x $y $shape
        incr via_count
      } else {
        set layer [$tech findLayer [[$box getTechLayer] getName]]
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $shape
        incr wire_count
      }
    }
  }
  foreach source_port [$source_net getBTerms] {
    set port [$block findBTerm [$source_port getName]]
    if {$port eq "NULL" || $port eq ""} {
      set port [odb::dbBTerm_create $net [$source_port getName]]
      $port setSigType [$source_port getSigType]
      $port setIoType [$source_port getIoType]
    }
    foreach source_pin [$source_port getBPins] {
      set pin [odb::dbBPin_create $port]
      foreach box [$source_pin getBoxes] {
        set layer [$tech findLayer [[$box getTechLayer] getName]]
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      $pin setPlacementStatus [$source_pin getPlacementStatus]
    }
  }
}
utl::info FLW 60 "grid_trial: $wire_count wires and $via_count vias copied"

odb::write_db $placed_db $::env(GRID_OUT)
