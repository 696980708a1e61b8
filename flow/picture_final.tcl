# Small picture of the routed layout, drawn by openroad from its DEF:
# QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_final.tcl (DEF_FILE, IMAGE_FILE)

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# About 600 pixels tall. Supply nets and fill are hidden, so that the RAMs,
# the cells and the signal and clock wiring show.
set block [ord::get_db_block]
set die [$block getDieArea]
set height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$height / 600}] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_FILE)
