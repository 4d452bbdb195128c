# --------------------------------------------------------------
# crag_bank_rotated_settings.tcl   Bank settings with a turned SRAM
# --------------------------------------------------------------
# History SRAM 0 turned by 90 degrees, which a FinFET SRAM can't be.
source flow/crag_bank/settings.tcl
dict set macro_orient history0 R90
