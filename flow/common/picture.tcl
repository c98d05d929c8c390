# ----------------------------------------------------------------------------
# picture.tcl: layout picture of a placed DEF
# ----------------------------------------------------------------------------
source flow/common/stage.tcl

read_kit_lef
read_def $::env(PICTURE_DEF)

# Supply rails hide the cells at this scale
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
