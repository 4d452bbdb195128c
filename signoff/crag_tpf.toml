# --------------------------------------------------------------
# crag_tpf.toml   Top-level sign-off configuration
# --------------------------------------------------------------
include  = "signoff/crag_tpf.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/crag_tpf/results/asap7/crag_tpf/base/1_2_yosys.v"
odb   = "build/crag_tpf/results/asap7/crag_tpf/base/6_final.odb"
gds   = "build/crag_tpf/results/asap7/crag_tpf/base/6_final.gds"

# ==============================================================
# Modes
# ==============================================================
[[mode]]
name = "func"
sdc  = ["constraints/crag_tpf/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/crag_tpf/shift.sdc"]

# ==============================================================
# Macros and the hardened bank
# ==============================================================
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "crag_bank"
lef  = "build/crag_bank/crag_bank.lef"

# ==============================================================
# Port budgets beyond the locked ones
# ==============================================================
# scan_en and test_mode change only between modes and are held by
# case analysis in each, so they are timed from the clock edge.
[[timing.port]]
name       = "scan_en"
input_ns   = [0.0, 0.0]

[[timing.port]]
name       = "test_mode"
input_ns   = [0.0, 0.0]

# Scan ports carry no functional data, so they get the register
# port's half-period budget in both modes.
[[timing.port]]
name       = "scan_in*"
input_ns   = [0.0, 0.500]

[[timing.port]]
name       = "scan_out*"
output_ns  = [0.0, 0.500]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name       = "miss_*"
modes      = ["shift"]
input_ns   = [0.0, 0.400]

[[timing.port]]
name       = "pf_*"
modes      = ["shift"]
input_ns   = [0.0, 0.400]
output_ns  = [0.0, 0.400]

[[timing.port]]
name       = "fb_*"
modes      = ["shift"]
input_ns   = [0.0, 0.450]

[[timing.port]]
name       = "reg_*"
modes      = ["shift"]
input_ns   = [0.0, 0.500]
output_ns  = [0.0, 0.500]

# Slice-side drivers and loads, a small buffer and a short wire
[[timing.port]]
name       = "*"
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ==============================================================
# Reset and scan
# ==============================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, released by the two-stage synchronizer of the top"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the synchronizer is bypassed and the pin drives the reset, which shift holds high"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
