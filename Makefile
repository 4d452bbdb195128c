# --------------------------------------------------------------
# Makefile   Crag-TPF build entry points
# --------------------------------------------------------------

.PHONY: all sim model signoff
all: bank-place

# ==============================================================
# Simulation and models
# ==============================================================
sim:
	signoff run signoff/crag_tpf.toml --only design,bench

model:
	$(MAKE) -C model

# ==============================================================
# Sign-off
# ==============================================================
signoff:
	signoff run signoff/crag_bank.toml
	signoff run signoff/crag_tpf.toml

# ==============================================================
# Physical flow
# ==============================================================
include flow/flow.mk
