# --------------------------------------------------------------
# crag_bank.toml   Bank partition sign-off configuration
# --------------------------------------------------------------
include  = "signoff/crag_bank.limits.toml"
design   = "designs/crag_bank.json"
patience = 2

[files]
synth = "build/crag_bank/results/asap7/crag_bank/base/1_2_yosys.v"
odb   = "build/crag_bank/results/asap7/crag_bank/base/6_final.odb"
gds   = "build/crag_bank/results/asap7/crag_bank/base/6_final.gds"

# ==============================================================
# Modes
# ==============================================================
[[mode]]
name = "func"
sdc  = ["constraints/crag_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/crag_bank/shift.sdc"]

# ==============================================================
# Macros
# ==============================================================
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ==============================================================
# Port budgets
# ==============================================================
# One set for all eight placements. Inputs arrive 50 to 700 ps after
# the mean register clock; outputs change no earlier than the mean
# clock and leave within 150 ps of it.
# scan_en and test_mode change only between modes and are held by
# case analysis in each, so they are timed from the clock edge.
[[timing.port]]
name       = "scan_en"
input_ns   = [0.0, 0.0]

[[timing.port]]
name       = "test_mode"
input_ns   = [0.0, 0.0]

[[timing.port]]
name       = "*"
input_ns   = [0.050, 0.700]
output_ns  = [0.0, 0.850]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ==============================================================
# Scan
# ==============================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# ==============================================================
# Allowed
# ==============================================================
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the bank keeps the test port of the plan's bank interface; its reset is registered at the pin from the top's synchronized reset, so it has no bypass to select"
