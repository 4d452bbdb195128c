# --------------------------------------------------------------
# picture.tcl   Small layout picture of a placed level
# --------------------------------------------------------------
read_db $::env(CRAG_DB)

# Cells, macros and pins; the supply grid would hide the cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
save_image -resolution $::env(CRAG_RESOLUTION) $::env(CRAG_PICTURE)
