read_db $::env(FTK_INPUT)

# PLACEMENT PICTURE
# Cells only, each named unit in its own colour, with the fence and the macros.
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
