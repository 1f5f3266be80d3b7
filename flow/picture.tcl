source [file join [file dirname [info script]] settings.tcl]

# the stage to draw, the placement by default
set stage 3_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}

foreach lef $lef_files {
  read_lef $lef
}
read_def [file join $pnr_dir $stage.def]

# standard cells are too small to be drawn at this size, so their density is shown instead, and the
# supply grid, which would cover it, is left out
save_image -width 800 \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file join $pnr_dir $stage.png]
