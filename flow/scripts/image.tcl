read_db $::env(FTK_INPUT)

# LAYOUT PICTURE
# Cells, each named unit in its own colour, with the fence and the macros, and the
# routing layers named in FTK_IMAGE_LAYERS.
set ::units $::env(FTK_IMAGE_UNITS)
set ::picture $::env(FTK_OUTPUT).full.png
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(FTK_IMAGE_LAYERS)]} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    foreach layer $::env(FTK_IMAGE_LAYERS) {
      gui::set_display_controls "Layers/$layer" visible true
    }
  }
  set colour 0
  foreach unit $::units {
    select -type Inst -name $unit/* -highlight $colour
    incr colour
  }
  gui::clear_selections
  save_image -resolution $::env(FTK_IMAGE_RESOLUTION) $::picture
} false

# A small palette keeps the committed file small.
exec magick $::picture -colors 16 $::env(FTK_OUTPUT)
file delete $::picture
