# --------------------------------------------------------------
# stitch.tcl   Top scan chains and region, after global placement
# --------------------------------------------------------------
source $::env(CRAG_ROOT)/flow/lib/scan.tcl
source $::env(CRAG_SETTINGS)

crag_scan_stitch $scan_chains

# ==============================================================
# Top region
# ==============================================================
# The region has served the global placer. Legalization and every
# later repair run without it, since the detailed placer would keep
# the buffers that repair adds out of it.
set block [ord::get_db_block]
set group [$block findGroup top_logic]
if {$group ne "NULL"} { odb::dbGroup_destroy $group }
set region [$block findRegion top_logic]
if {$region ne "NULL"} { odb::dbRegion_destroy $region }
