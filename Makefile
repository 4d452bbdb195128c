# --------------------------------------------------------------
# Makefile   Crag-TPF build entry points
# --------------------------------------------------------------

.PHONY: all sim signoff ci ci-function-top ci-function-bank ci-own
all: crag_bank-place

# Cores for the simulation-based sign-off checks; the flow pins its own
SIM_JOBS ?= 8

# ==============================================================
# Simulation
# ==============================================================
sim:
	signoff run signoff/crag_tpf.toml --only design,bench -j $(SIM_JOBS) --out build/signoff/sim

# ==============================================================
# Continuous integration
# ==============================================================
# The function checks of both levels run beside the bank flow, and
# every part must pass; open items stand in signoff/pending.
ci: ci-function-top ci-function-bank ci-own ci-flow ci-cases ci-early-bank ci-early-top

ci-function-top:
	signoff run signoff/crag_tpf.toml --only lock,design,bench,coverage,mutants -j $(SIM_JOBS) --out build/signoff/ci_top

ci-function-bank: ci-function-top
	signoff run signoff/crag_bank.toml --only lock,design,bench,coverage,mutants -j $(SIM_JOBS) --out build/signoff/ci_bank

ci-own: check-reset-x check-reset-x-case

# ==============================================================
# Sign-off
# ==============================================================
signoff:
	signoff run signoff/crag_bank.toml
	signoff run signoff/crag_tpf.toml

# ==============================================================
# Physical flow and project checks
# ==============================================================
include flow/flow.mk
include flow/checks.mk
