# --------------------------------------------------------------
# connect.tcl   Supply pins of cells added after the grid
# --------------------------------------------------------------
global_connect
