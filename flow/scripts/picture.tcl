# Layout picture of a placed level, from its DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells narrower than a pixel are not drawn, so a large level needs a wide
# image (IMAGE_WIDTH pixels), which can be scaled down afterwards.
proc save_picture { } {
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  # Cells named by HIGHLIGHT, such as the spare groups, stand out over the
  # rest, with the signal nets hidden.
  if { [info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne "" } {
    gui::set_display_controls "Nets/*" visible false
    select -type Inst -name $::env(HIGHLIGHT) -highlight 0
  }
  set die [[ord::get_db_block] getDieArea]
  save_image -resolution [expr { [ord::dbu_to_microns [$die dx]] / $::env(IMAGE_WIDTH) }] $::env(IMAGE)
}

gui::show save_picture false
