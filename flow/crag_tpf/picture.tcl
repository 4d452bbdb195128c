# --------------------------------------------------------------
# picture.tcl   Top layout picture with the bank row
# --------------------------------------------------------------
read_db $::env(CRAG_DB)

# The supply grid would hide the cells and wires
save_image -resolution $::env(CRAG_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(CRAG_PICTURE)
