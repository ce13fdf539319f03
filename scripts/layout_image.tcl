read_db $::env(IMAGE_DB)
gui::show "source scripts/layout_image_view.tcl" false
exit
