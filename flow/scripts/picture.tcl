# ============================================================================
# picture.tcl            Layout picture of the routed block
# ============================================================================

read_db $::env(PICTURE_ODB)

# A cross marks the centre of each spare group, if asked for
set marks ""
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend centres $group [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
  }
  dict for {group points} $centres {
    set sum_x [tcl::mathop::+ {*}[lmap {px py} $points {set px}]]
    set sum_y [tcl::mathop::+ {*}[lmap {px py} $points {set py}]]
    set count [expr {[llength $points] / 2.0}]
    append marks "add_label -position {[expr {$sum_x / $count}] [expr {$sum_y / $count}]} -color white -size 18 +\n"
  }
}

# The layout viewer runs its own script once the database is shown. Power
# and fill stay hidden, so that cells, macros and signal wires show.
set picture [string map [list @png $::env(PICTURE_PNG) @marks $marks] {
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
  gui::set_display_controls "Misc/Labels" visible true
  @marks
  gui::fit
  save_image -resolution 0.8 @png
}]
gui::show $picture false
