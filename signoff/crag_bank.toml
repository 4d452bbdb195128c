# --------------------------------------------------------------
# crag_bank.toml   Bank partition sign-off configuration
# --------------------------------------------------------------
include = "signoff/crag_bank.limits.toml"
design  = "designs/crag_bank.json"
patience = 2

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
