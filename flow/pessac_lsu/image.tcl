read_db build/pessac_lsu/4_place.odb

# PLACEMENT VIEW
# The window is only opened to draw this view and is closed again. Power straps and wires are
# left out, so that the slices, the tag SRAMs, the keep-out and the spine's cells stay readable.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution 0.35 runs/pessac_lsu_place.png
} false
