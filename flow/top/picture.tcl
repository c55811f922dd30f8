foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The top metals carry only the supply grid and would hide the cells.
set width [[[ord::get_db_block] getDieArea] dx]
save_image -resolution [expr { $width / 1000.0 / 1600.0 }] \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia1 false} -display_option {Layers/TopVia2 false} \
  $::env(PICTURE_OUT)
