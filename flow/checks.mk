# --------------------------------------------------------------
# checks.mk   Project checks beyond sign-off
# --------------------------------------------------------------

CHECKS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_BUILD  := $(CHECKS_ROOT)/build/checks
CHECKS_FLOW   ?= /opt/orfs/flow
CHECKS_PYTHON ?= python3
IVERILOG      ?= iverilog
VVP           ?= vvp
CHECKS_ORD     = cd $(CHECKS_ROOT) && env FLOW_HOME=$(CHECKS_FLOW) openroad -exit -no_splash -threads 4

# Each check prints FIGURE lines and fails the recipe on a miss.
# Every case target must see its check fail, and for its own reason.

# ==============================================================
# Cell and memory models
# ==============================================================
CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v

$(CELL_MODELS): $(CHECKS_ROOT)/scripts/cell_models.py
	@mkdir -p $(@D)
	FLOW_HOME=$(CHECKS_FLOW) $(CHECKS_PYTHON) $< $@

SIM_MODELS = $(CHECKS_ROOT)/scripts/fakeram_x.v $(CELL_MODELS)

# ==============================================================
# Four-state reset simulation
# ==============================================================
# RESET_X_NETLIST is a crag_tpf netlist and RESET_X_BANK_NETLIST a
# crag_bank netlist. Either one replaces its level's RTL in a second
# run; the RTL always runs.
RESET_X_NETLIST      ?=
RESET_X_BANK_NETLIST ?=
RESET_X_STARTS       := x +seed=1 +seed=2

rtl_list       = $(shell $(CHECKS_PYTHON) $(CHECKS_ROOT)/flow/lib/file_list.py $(1) $(2))
top_rtl        = $(call rtl_list,$(CHECKS_ROOT)/design.json,$(1))
bank_rtl       = $(call rtl_list,$(CHECKS_ROOT)/designs/crag_bank.json,$(1))
top_only_rtl   = $(filter-out %/crag_bank.sv %/crag_bank_%.sv %/crag_sram_%.sv,$(call top_rtl,$(1)))
bank_sources   = $(if $(RESET_X_BANK_NETLIST),$(RESET_X_BANK_NETLIST),$(call bank_rtl,$(CHECKS_ROOT)))
netlist_files  = $(if $(RESET_X_NETLIST),$(RESET_X_NETLIST) $(bank_sources),$(call top_only_rtl,$(CHECKS_ROOT)) $(bank_sources))

# $(1) run name, $(2) sources. Each start is a separate run.
define reset_x_run
	@mkdir -p $(CHECKS_BUILD)/reset_x
	$(IVERILOG) -g2012 -s reset_x_tb -o $(CHECKS_BUILD)/reset_x/$(1).vvp $(CHECKS_ROOT)/scripts/reset_x_tb.sv \
	  $(SIM_MODELS) $(2) > $(CHECKS_BUILD)/reset_x/$(1).build.log 2>&1 || { grep -v sorry $(CHECKS_BUILD)/reset_x/$(1).build.log | tail -20; exit 1; }
	@for start in $(RESET_X_STARTS); do \
	  log=$(CHECKS_BUILD)/reset_x/$(1)_$${start#+}.log; \
	  $(VVP) -n $(CHECKS_BUILD)/reset_x/$(1).vvp $$([ $$start = x ] || echo $$start) > $$log 2>&1; rc=$$?; \
	  echo "$(1) start $$start:"; grep '^FIGURE\|^ERROR\|^RESET-X' $$log | head -12; \
	  grep -q '^RESET-X PASS' $$log && [ $$rc = 0 ] || exit 1; \
	done
endef

.PHONY: check-reset-x check-reset-x-case
check-reset-x: $(CELL_MODELS)
	$(call reset_x_run,rtl,$(call top_rtl,$(CHECKS_ROOT)))
	$(if $(RESET_X_NETLIST)$(RESET_X_BANK_NETLIST),$(call reset_x_run,netlist,$(netlist_files)))

# The issue queue's valid bits lose their reset, so pf_valid must
# be seen unknown after reset.
RESET_X_CASE := $(CHECKS_BUILD)/reset_x_case

check-reset-x-case: $(CELL_MODELS)
	rm -rf $(RESET_X_CASE) && mkdir -p $(RESET_X_CASE)
	cp -r $(CHECKS_ROOT)/rtl $(RESET_X_CASE)/
	patch -s -p1 -d $(RESET_X_CASE) < $(CHECKS_ROOT)/tests/cases/crag_tpf_issue_valid_unreset.patch
	! $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/flow/checks.mk check-reset-x-copy RESET_X_COPY=$(RESET_X_CASE) \
	  RESET_X_STARTS=x > $(RESET_X_CASE)/run.log 2>&1
	grep -m3 'unknown output: pf_valid=x' $(CHECKS_BUILD)/reset_x/case_x.log

.PHONY: check-reset-x-copy
check-reset-x-copy: $(CELL_MODELS)
	$(call reset_x_run,case,$(call top_rtl,$(RESET_X_COPY)))
