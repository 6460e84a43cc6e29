# Picture of the supply straps on M5 to M8 over copies B and C, without signal wires, vias or M9, for
# openroad with QT_QPA_PLATFORM=offscreen; picture_def and picture_png name the DEF and the image
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(picture_def)

set hidden {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 V5 V6 V7 V8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 -area {118 40 161 70} {*}$hidden $::env(picture_png)
