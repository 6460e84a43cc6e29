# Picture of a layout, about 800 pixels wide, for openroad with QT_QPA_PLATFORM=offscreen;
# picture_def and picture_png name the DEF and the image
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(picture_def)

# cells and macros, without the power mesh over them
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(picture_png)
