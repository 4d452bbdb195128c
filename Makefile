# --------------------------------------------------------------
# Makefile   Crag-TPF build entry points
# --------------------------------------------------------------

.PHONY: all sim signoff ci ci-function-top ci-function-bank ci-own ci-lane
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
# CI takes the machine's cores, at most eight. From eight on they
# form two lanes, each wide enough for the four threads that the bank
# flow pins. One lane runs the top's function checks. The other runs
# the bank's flow, the project's checks and the early sign-off runs,
# and then the bank's function checks. Every part must pass, and open
# items stand in signoff/pending.
CI_CORES ?= $(shell n=$$(nproc); echo $$((n < 8 ? n : 8)))
CI_LANES := $(shell echo $$(($(CI_CORES) < 8 ? 1 : 2)))
CI_JOBS  := $(shell echo $$(($(CI_CORES) / $(CI_LANES))))

ci:
	$(MAKE) --no-print-directory -j $(CI_LANES) ci-function-top ci-lane SIM_JOBS=$(CI_JOBS)

ci-function-top:
	signoff run signoff/crag_tpf.toml --only lock,design,bench,coverage,mutants -j $(SIM_JOBS) --out build/signoff/ci_top

ci-function-bank:
	signoff run signoff/crag_bank.toml --only lock,design,bench,coverage,mutants -j $(SIM_JOBS) --out build/signoff/ci_bank

# The lane has three steps. In the first, a make of its own runs the
# flow, the project's checks and the bank's early sign-off run, one
# core a recipe, with the project's OpenROAD sessions on one thread.
# Placement is the only recipe with more threads, and the four-state
# runs that start beside the synthesis have ended long before it. The
# top's early run and then the bank's function checks follow on all
# of the lane's cores.
ci-lane:
	$(MAKE) --no-print-directory -j $(CI_JOBS) SESSION_THREADS=1 $(crag_tpf_RESULTS)/1_synth.odb crag_bank-views \
	  ci-early-bank ci-flow ci-cases ci-own
	$(MAKE) --no-print-directory ci-early-top
	$(MAKE) --no-print-directory ci-function-bank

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
