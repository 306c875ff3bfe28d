# Floorplan footprint: keep-out, then pins
source scripts/keepout.tcl
source scripts/place_pins.tcl
