# ============================================================================
# picture.tcl            Layout picture of the routed block
# ============================================================================

read_db $::env(PICTURE_ODB)

# The layout viewer runs its own script once the database is shown. Power
# and fill stay hidden, so that cells, macros and signal wires show.
set picture [string map [list @png $::env(PICTURE_PNG)] {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution 0.8 @png
}]
gui::show $picture false
