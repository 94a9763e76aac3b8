read_db $::env(IMAGE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# cell and SRAM outlines, and on a routed database the wires of M2 to M4, which stay off the SRAMs
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
if { [info exists ::env(IMAGE_WIRES)] } {
  foreach layer {M2 M3 M4} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}

# the placement's routing demand estimate (RUDY) over the cell outlines, for a congestion map
if { [info exists ::env(IMAGE_CONGESTION)] } {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
}

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 700 $::env(IMAGE_FILE)
