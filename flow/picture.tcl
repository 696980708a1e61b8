# Placement picture, drawn by openroad from a stage's DEF:
# QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl (DEF_FILE, IMAGE_FILE)

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -resolution 0.1 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  $::env(IMAGE_FILE)
