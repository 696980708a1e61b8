# Placement picture, drawn by openroad from a stage's DEF:
# QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl (DEF_FILE, IMAGE_FILE, IMAGE_RESOLUTION)

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# um per pixel; 0.25 gives the README's picture
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}

save_image -resolution $resolution \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  $::env(IMAGE_FILE)
