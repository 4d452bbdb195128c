# --------------------------------------------------------------
# picture.tcl   Top layout picture with the bank row
# --------------------------------------------------------------
read_db $::env(CRAG_DB)

# Outside the GUI the display controls are ignored, so the supply
# grid, which would hide the cells and wires, is dropped from this
# session's copy of the database. Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution $::env(CRAG_RESOLUTION) $::env(CRAG_PICTURE)
