# --------------------------------------------------------------
# crag_tpf.toml   Top-level sign-off configuration
# --------------------------------------------------------------
include = "signoff/crag_tpf.limits.toml"
design  = "design.json"
patience = 4

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
