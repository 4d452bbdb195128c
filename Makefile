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
# Every level is rebuilt to GDS, then sign-off and the project's
# checks run on the final databases. Every part runs; the target
# fails if any part failed, and open items stand in signoff/pending.
# The latency checks read each level's list of Liberty files, which
# an empty build folder lacks, so they are made with the layouts.
FINAL_BANK_DB = build/crag_bank/results/asap7/crag_bank/base/6_final.odb
FINAL_TOP_DB  = build/crag_tpf/results/asap7/crag_tpf/base/6_final.odb

# The latency checks time the trees on sign-off's own SS extraction.
FINAL_BANK_SPEF = build/signoff/crag_bank/parasitics/SS.spef
FINAL_TOP_SPEF  = build/signoff/crag_tpf/parasitics/SS.spef

signoff:
	$(MAKE) crag_bank-final
	$(MAKE) crag_bank-views crag_tpf-final $(crag_bank_WORK)/libs.txt $(crag_tpf_WORK)/libs.txt
	status=0; \
	signoff run signoff/crag_bank.toml || status=1; \
	signoff run signoff/crag_tpf.toml || status=1; \
	$(MAKE) -k checks SCAN_BANK_DB=$(FINAL_BANK_DB) SCAN_TOP_DB=$(FINAL_TOP_DB) \
	  CHECK_BANK_SPEF=$(FINAL_BANK_SPEF) CHECK_TOP_SPEF=$(FINAL_TOP_SPEF) || status=1; \
	exit $$status

# ==============================================================
# Physical flow and project checks
# ==============================================================
include flow/flow.mk
include flow/checks.mk
include flow/doc.mk
include flow/handoff.mk
