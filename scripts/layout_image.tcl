# ----------------------------------------------------------------------------
# layout_image.tcl  Picture of a layout from its DEF
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros, without the power grid that covers them
save_image -resolution 0.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
