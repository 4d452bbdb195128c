# --------------------------------------------------------------
# checks.mk   Project checks beyond sign-off
# --------------------------------------------------------------

CHECKS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_BUILD  := $(CHECKS_ROOT)/build/checks
CHECKS_FLOW   ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_PYTHON ?= python3
IVERILOG      ?= iverilog
VVP           ?= vvp
CHECKS_ENV     = cd $(CHECKS_ROOT) && env FLOW_HOME=$(CHECKS_FLOW)
CHECKS_ORD     = openroad -exit -no_splash -threads 4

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

.PHONY: check-reset-x check-reset-x-case check-reset-sync-case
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

# The reset synchronizer keeps one stage, so the block leaves reset
# an edge early and takes the random requests that stand at its ports
# in that cycle. The replay that the run expects then never comes.
RESET_SYNC_CASE := $(CHECKS_BUILD)/reset_sync_case

check-reset-sync-case: $(CELL_MODELS)
	rm -rf $(RESET_SYNC_CASE) && mkdir -p $(RESET_SYNC_CASE)
	cp -r $(CHECKS_ROOT)/rtl $(RESET_SYNC_CASE)/
	patch -s -p1 -d $(RESET_SYNC_CASE) < $(CHECKS_ROOT)/tests/cases/crag_tpf_reset_sync_one_stage.patch
	! $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/flow/checks.mk check-reset-x-copy RESET_X_COPY=$(RESET_SYNC_CASE) \
	  RESET_X_RUN=sync_case RESET_X_STARTS=+seed=1 > $(RESET_SYNC_CASE)/run.log 2>&1
	grep '^ERROR no prefetch was issued' $(CHECKS_BUILD)/reset_x/sync_case_seed=1.log

.PHONY: check-reset-x-copy
RESET_X_RUN ?= case

check-reset-x-copy: $(CELL_MODELS)
	$(call reset_x_run,$(RESET_X_RUN),$(call top_rtl,$(RESET_X_COPY)))

# ==============================================================
# Scan shift simulation
# ==============================================================
# The chains are traced in the stitched database, which also gives
# the netlist. The bank's trace feeds the top's, whose chains 4 to
# 67 pass through the banks.
SCAN_BANK_DB ?= $(CHECKS_ROOT)/build/crag_bank/results/asap7/crag_bank/base/3_place.odb
SCAN_TOP_DB  ?= $(CHECKS_ROOT)/build/crag_tpf/results/asap7/crag_tpf/base/3_place.odb
SCAN_BUILD   := $(CHECKS_BUILD)/scan

# $(1) database, $(2) output stem, $(3) edit script, $(4) bank chain table
define scan_trace
	@test -f $(1) || { echo "ERROR no stitched database $(1)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	$(CHECKS_ENV) CHECK_DB=$(1) CHECK_NETLIST=$(2).v CHECK_CHAINS=$(2).chains CHECK_EDIT=$(3) \
	  CHECK_BLOCK_CHAINS=$(4) $(CHECKS_ORD) scripts/scan_chains.tcl > $(2).trace.log 2>&1; rc=$$?; \
	  grep '^FIGURE\|^ERROR\|^SCAN-TRACE\|^case' $(2).trace.log; [ $$rc = 0 ] && grep -q '^SCAN-TRACE PASS' $(2).trace.log
endef

# $(1) output stem, $(2) netlists, $(3) defines
scan_build = $(IVERILOG) -g2012 -s scan_shift_tb $(3) -o $(1).vvp $(CHECKS_ROOT)/scripts/scan_shift_tb.sv $(SIM_MODELS) $(2) \
             > $(1).build.log 2>&1 || { grep -v sorry $(1).build.log | tail -20; exit 1; }
scan_run   = $(VVP) -n $(1).vvp +chains=$(1).chains > $(1).shift.log 2>&1; rc=$$?; \
             grep '^FIGURE\|^ERROR\|^SCAN-SHIFT' $(1).shift.log; [ $$rc = 0 ] && grep -q '^SCAN-SHIFT PASS' $(1).shift.log

.PHONY: check-scan-bank check-scan check-scan-case
check-scan-bank: $(CELL_MODELS)
	$(call scan_trace,$(SCAN_BANK_DB),$(SCAN_BUILD)/crag_bank,,)
	$(call scan_build,$(SCAN_BUILD)/crag_bank,$(SCAN_BUILD)/crag_bank.v,)
	$(call scan_run,$(SCAN_BUILD)/crag_bank)

check-scan: check-scan-bank
	$(call scan_trace,$(SCAN_TOP_DB),$(SCAN_BUILD)/crag_tpf,,$(SCAN_BUILD)/crag_bank.chains)
	$(call scan_build,$(SCAN_BUILD)/crag_tpf,$(SCAN_BUILD)/crag_tpf.v $(SCAN_BUILD)/crag_bank.v,-DSCAN_TOP)
	$(call scan_run,$(SCAN_BUILD)/crag_tpf)

# Chain 5 of the bank cannot shift, and only chain 5 may fail
check-scan-case: $(CELL_MODELS)
	$(call scan_trace,$(SCAN_BANK_DB),$(SCAN_BUILD)/case,$(CHECKS_ROOT)/tests/cases/crag_bank_broken_chain.tcl,)
	$(call scan_build,$(SCAN_BUILD)/case,$(SCAN_BUILD)/case.v,)
	! { $(call scan_run,$(SCAN_BUILD)/case); }
	grep -q '^FIGURE scan_chains_failing 1$$' $(SCAN_BUILD)/case.shift.log
	grep '^ERROR chain 5 ' $(SCAN_BUILD)/case.shift.log

# Scan inputs in the functional mode. Two copies of the top netlist
# from check-scan run the same traffic with scan_en and test_mode low.
# Copy A takes random scan data and copy B zeros, so a difference at
# the outputs, or in any flop or SRAM word, is scan data in functional
# state. The run stands for the false paths of func.sdc from scan_in
# and to scan_out.
SCAN_FUNC_TIMEOUT ?= 1200

# $(1) output stem, $(2) top netlist, $(3) bank netlist
scan_func_build = mkdir -p $(1).state && \
                  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_func_state.py $(1).state/scan_func_state.svh $(2) $(3) && \
                  $(IVERILOG) -g2012 -I $(1).state -s scan_func_tb -o $(1).vvp $(CHECKS_ROOT)/scripts/scan_func_tb.sv $(SIM_MODELS) $(2) $(3) \
                  > $(1).build.log 2>&1 || { grep -v sorry $(1).build.log | tail -20; exit 1; }
scan_func_run   = timeout $(SCAN_FUNC_TIMEOUT) $(VVP) -n $(1).vvp > $(1).run.log 2>&1; rc=$$?; \
                  grep '^FIGURE\|^ERROR\|SCAN-FUNC\|^slot' $(1).run.log; [ $$rc = 0 ] && grep -q '^SCAN-FUNC PASS' $(1).run.log

.PHONY: check-scan-func check-scan-func-case check-scan-func-state-case
check-scan-func: $(CELL_MODELS)
	$(call require_file,$(SCAN_BUILD)/crag_tpf.v)
	$(call require_file,$(SCAN_BUILD)/crag_bank.v)
	$(call scan_func_build,$(SCAN_BUILD)/func,$(SCAN_BUILD)/crag_tpf.v,$(SCAN_BUILD)/crag_bank.v)
	$(call scan_func_run,$(SCAN_BUILD)/func)

# The head flop of top chain 0 is enabled by scan_in[0], and only
# the outputs may disagree
check-scan-func-case: $(CELL_MODELS)
	$(call require_file,$(SCAN_BUILD)/crag_bank.v)
	$(call require_file,$(SCAN_BUILD)/crag_bank.chains)
	$(call scan_trace,$(SCAN_TOP_DB),$(SCAN_BUILD)/func_case,$(CHECKS_ROOT)/tests/cases/crag_tpf_scan_enable_on_scan_in.tcl,$(SCAN_BUILD)/crag_bank.chains)
	$(call scan_func_build,$(SCAN_BUILD)/func_case,$(SCAN_BUILD)/func_case.v,$(SCAN_BUILD)/crag_bank.v)
	! { $(call scan_func_run,$(SCAN_BUILD)/func_case); }
	grep -q '^FIGURE scan_func_unknown_cycles 0$$' $(SCAN_BUILD)/func_case.run.log
	grep -q '^FIGURE scan_func_scan_out_cycles 0$$' $(SCAN_BUILD)/func_case.run.log
	grep -m3 '^ERROR cycle [0-9]*: outputs differ' $(SCAN_BUILD)/func_case.run.log

# Tenant 2's quota bit 0 in the top's register file loads its chain
# neighbour whenever scan_in[2] is high. The run never reads that
# quota back, so the outputs must agree and only the state may differ.
check-scan-func-state-case: $(CELL_MODELS)
	$(call require_file,$(SCAN_BUILD)/crag_bank.v)
	$(call require_file,$(SCAN_BUILD)/crag_bank.chains)
	$(call scan_trace,$(SCAN_TOP_DB),$(SCAN_BUILD)/func_state_case,$(CHECKS_ROOT)/tests/cases/crag_tpf_scan_load_on_quota.tcl,$(SCAN_BUILD)/crag_bank.chains)
	$(call scan_func_build,$(SCAN_BUILD)/func_state_case,$(SCAN_BUILD)/func_state_case.v,$(SCAN_BUILD)/crag_bank.v)
	! { $(call scan_func_run,$(SCAN_BUILD)/func_state_case); }
	grep -q '^FIGURE scan_func_output_mismatches 0$$' $(SCAN_BUILD)/func_state_case.run.log
	grep -q '^FIGURE scan_func_unknown_cycles 0$$' $(SCAN_BUILD)/func_state_case.run.log
	grep -q '^FIGURE scan_func_scan_out_cycles 0$$' $(SCAN_BUILD)/func_state_case.run.log
	grep -m3 '^ERROR cycle [0-9]*: state differs in 1 flops and 0 SRAM words, first flop u_regs/quota\[22\]' \
	  $(SCAN_BUILD)/func_state_case.run.log

# ==============================================================
# Physical figures
# ==============================================================
# Each runs on the level's newest database; the top counts each
# bank instance through the bank's own database.
CHECK_BANK_DB   ?= $(SCAN_BANK_DB)
CHECK_TOP_DB    ?= $(SCAN_TOP_DB)
CHECK_BANK_SPEF ?=
CHECK_TOP_SPEF  ?=
CHECK_BLOCKS     = crag_bank $(CHECK_BANK_DB)
BANK_LIBS        = $(CHECKS_ROOT)/build/crag_bank/libs.txt
TOP_LIBS         = $(CHECKS_ROOT)/build/crag_tpf/libs.txt
FIGURE_BUILD    := $(CHECKS_BUILD)/figures

# $(1) script, $(2) log name, $(3) variables
figure_run = mkdir -p $(FIGURE_BUILD) && $(CHECKS_ENV) $(3) $(CHECKS_ORD) scripts/$(1).tcl > $(FIGURE_BUILD)/$(2).log 2>&1; rc=$$?; \
             grep '^FIGURE\|^CHECK\|^LATENCY\|^case\|^Error\|ERROR' $(FIGURE_BUILD)/$(2).log; [ $$rc = 0 ]

require_file = @test -f $(1) || { echo "ERROR $(1) does not exist yet"; exit 1; }

.PHONY: check-hold-bank check-hold check-slvt-bank check-slvt
.PHONY: check-partitions-bank check-partitions check-latency-bank check-latency check-pin-spread
check-hold-bank:
	$(call require_file,$(CHECK_BANK_DB))
	$(call figure_run,hold_buffers,hold_bank,CHECK_DB=$(CHECK_BANK_DB))

check-hold:
	$(call require_file,$(CHECK_TOP_DB))
	$(call figure_run,hold_buffers,hold_top,CHECK_DB=$(CHECK_TOP_DB) CHECK_BLOCKS="$(CHECK_BLOCKS)")

check-slvt-bank:
	$(call require_file,$(CHECK_BANK_DB))
	$(call figure_run,slvt_share,slvt_bank,CHECK_DB=$(CHECK_BANK_DB))

check-slvt:
	$(call require_file,$(CHECK_TOP_DB))
	$(call figure_run,slvt_share,slvt_top,CHECK_DB=$(CHECK_TOP_DB) CHECK_BLOCKS="$(CHECK_BLOCKS)")

check-partitions-bank:
	$(call require_file,$(CHECK_BANK_DB))
	$(call figure_run,partitions,partitions_bank,CHECK_DB=$(CHECK_BANK_DB))

check-partitions:
	$(call require_file,$(CHECK_TOP_DB))
	$(call figure_run,partitions,partitions_top,CHECK_DB=$(CHECK_TOP_DB) CHECK_BLOCKS="$(CHECK_BLOCKS)")

# The bank clock pins lie within this spread at SS (specification,
# section Clock)
PIN_SPREAD_PS := 15

# The bank's clock latency is tabled over these transitions at its
# clock pin, with no driving cell, and read at the top for each bank
# at the transition that the top's tree gives it (SS).
LATENCY_SLEWS := 10 20 40 60 80 100 120 160

check-latency-bank:
	$(call require_file,$(CHECK_BANK_DB))
	$(call require_file,$(BANK_LIBS))
	$(call figure_run,clock_latency,latency_bank,CHECK_DB=$(CHECK_BANK_DB) CHECK_LIBS="$$(cat $(BANK_LIBS))" \
	  CHECK_SDC=constraints/crag_bank/views.sdc CHECK_SPEF=$(CHECK_BANK_SPEF) CHECK_LATENCY_OUT=$(FIGURE_BUILD)/crag_bank.latency \
	  CHECK_LATENCY_SLEWS="$(LATENCY_SLEWS)")

check-latency: check-latency-bank
	$(call require_file,$(CHECK_TOP_DB))
	$(call require_file,$(TOP_LIBS))
	$(call figure_run,clock_latency,latency_top,CHECK_DB=$(CHECK_TOP_DB) CHECK_LIBS="$$(cat $(TOP_LIBS))" \
	  CHECK_SDC=constraints/crag_tpf/flow.sdc CHECK_SPEF=$(CHECK_TOP_SPEF) CHECK_BLOCK_LATENCY=$(FIGURE_BUILD)/crag_bank.latency)

# The bank clock pins at SS and FF, one session a corner, on the SPEF
# of each corner beside CHECK_TOP_SPEF (sign-off's parasitics folder)
PIN_SPREAD_RUN = $(call figure_run,pin_spread,$(2),CHECK_CORNER=$(1) CHECK_DB=$(CHECK_TOP_DB) \
                 CHECK_LIBS="$$(cat $(crag_tpf_WORK)/libs_$(if $(filter SS,$(1)),slow,fast).txt)" \
                 CHECK_SDC=constraints/crag_tpf/flow.sdc CHECK_SPEF=$(dir $(CHECK_TOP_SPEF))$(1).spef \
                 CHECK_PIN_SPREAD=$(PIN_SPREAD_PS) $(3))

check-pin-spread: $(crag_tpf_WORK)/libs_slow.txt $(crag_tpf_WORK)/libs_fast.txt
	$(call require_file,$(CHECK_TOP_DB))
	$(call require_file,$(dir $(CHECK_TOP_SPEF))SS.spef)
	$(call require_file,$(dir $(CHECK_TOP_SPEF))FF.spef)
	status=0; \
	$(call PIN_SPREAD_RUN,SS,pin_spread_SS,) || status=1; \
	$(call PIN_SPREAD_RUN,FF,pin_spread_FF,) || status=1; \
	exit $$status

# Bad inputs: each script must fail on its own rule
.PHONY: check-hold-case check-slvt-case check-channel-case check-latency-case check-pin-spread-case
check-hold-case:
	$(call require_file,$(CHECK_BANK_DB))
	! { $(call figure_run,hold_buffers,hold_case,CHECK_DB=$(CHECK_BANK_DB) CHECK_EDIT=tests/cases/crag_bank_hold_heavy.tcl); }
	grep '^CHECK hold_buffer_area *FAIL' $(FIGURE_BUILD)/hold_case.log

check-slvt-case:
	$(call require_file,$(CHECK_BANK_DB))
	! { $(call figure_run,slvt_share,slvt_case,CHECK_DB=$(CHECK_BANK_DB) CHECK_EDIT=tests/cases/crag_bank_all_slvt.tcl); }
	grep '^CHECK slvt_share *FAIL' $(FIGURE_BUILD)/slvt_case.log

check-channel-case:
	$(call require_file,$(CHECK_BANK_DB))
	! { $(call figure_run,partitions,channel_case,CHECK_DB= CHECK_EDIT=tests/cases/crag_tpf_wide_channel.tcl \
	  CHECK_BANK_LEF=$(CHECKS_ROOT)/build/crag_bank/crag_bank.lef CHECK_BLOCKS="$(CHECK_BLOCKS)"); }
	grep '^CHECK channel_width *FAIL.*u_bank3 to u_bank4' $(FIGURE_BUILD)/channel_case.log

check-latency-case:
	$(call require_file,$(CHECK_BANK_DB))
	! { $(call figure_run,clock_latency,latency_case,CHECK_DB=$(CHECK_BANK_DB) CHECK_LIBS="$$(cat $(BANK_LIBS))" \
	  CHECK_SDC=constraints/crag_bank/flow.sdc CHECK_EDIT=tests/cases/crag_bank_clock_delay_line.tcl); }
	grep '^CHECK clock_insertion *FAIL' $(FIGURE_BUILD)/latency_case.log

check-pin-spread-case: $(crag_tpf_WORK)/libs_fast.txt
	$(call require_file,$(CHECK_TOP_DB))
	! { $(call PIN_SPREAD_RUN,FF,pin_spread_case,CHECK_EDIT=tests/cases/crag_tpf_weak_quarter.tcl); }
	grep '^CHECK partition_pin_spread *FAIL' $(FIGURE_BUILD)/pin_spread_case.log

# ==============================================================
# Flat timing of both levels
# ==============================================================
# From the final netlists and parasitics of each level's sign-off
# run, one SPEF a corner.
FLAT_TOP_OUT         ?= $(CHECKS_ROOT)/build/signoff/crag_tpf
FLAT_BANK_OUT        ?= $(CHECKS_ROOT)/build/signoff/crag_bank
FLAT_TOP_NETLIST     ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_BANK_NETLIST    ?= $(FLAT_BANK_OUT)/layout/final.v
FLAT_TOP_PARASITICS  ?= $(FLAT_TOP_OUT)/parasitics
FLAT_BANK_PARASITICS ?= $(FLAT_BANK_OUT)/parasitics
FLAT_SLOW_CORNER     ?= SS
FLAT_FAST_CORNER     ?= FF
FLAT_BUILD           := $(CHECKS_BUILD)/flat
FLAT_LIB_DIR         := $(CHECKS_FLOW)/platforms/asap7/lib/NLDM

# The flow's cell libraries of the three flavours at one corner,
# and the SRAMs' views
FLAT_LIB_GROUPS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                   SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
flat_libs = $(foreach group,$(FLAT_LIB_GROUPS),$(foreach flavour,LVT RVT SLVT, \
              $(FLAT_LIB_DIR)/asap7sc7p5t_$(subst %,$(flavour)_$(1),$(group)))) \
            $(FLAT_LIB_DIR)/fakeram_256x64.lib $(FLAT_LIB_DIR)/fakeram_256x128.lib

# $(1) corner, $(2) log name, $(3) edit of the netlist, $(4) edit of
# the constraints
flat_run = mkdir -p $(FLAT_BUILD) && cd $(CHECKS_ROOT) && env FLAT_CORNER=$(1) FLAT_LIBS="$(call flat_libs,$(1))" \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
           FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(1).spef FLAT_BANK_SPEF=$(FLAT_BANK_PARASITICS)/$(1).spef \
           FLAT_EDIT=$(3) FLAT_SDC_EDIT=$(4) timeout 3600 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$(2).log 2>&1; rc=$$?; \
           grep '^FIGURE\|^CHECK\|^LATENCY\|^PORTREF\|^case\|^Error' $(FLAT_BUILD)/$(2).log; [ $$rc = 0 ]

.PHONY: check-flat-timing check-flat-timing-case
check-flat-timing:
	{ $(call flat_run,$(FLAT_SLOW_CORNER),flat_$(FLAT_SLOW_CORNER),); }; slow=$$?; \
	{ $(call flat_run,$(FLAT_FAST_CORNER),flat_$(FLAT_FAST_CORNER),); }; fast=$$?; \
	[ $$slow = 0 ] && [ $$fast = 0 ]

# A delay line in the clock of u_bank7 alone must break the skew
check-flat-timing-case:
	! { $(call flat_run,$(FLAT_FAST_CORNER),flat_case,tests/cases/crag_tpf_bank7_clock_delay_line.tcl); }
	grep '^case:' $(FLAT_BUILD)/flat_case.log
	grep '^CHECK clock_skew *FAIL.* to u_bank7/' $(FLAT_BUILD)/flat_case.log

# An output budget that the path meets only from the SDC's reference,
# the register nearest the mean clock of both levels, and misses from
# the top's own registers
.PHONY: check-flat-timing-port-case
check-flat-timing-port-case:
	! { $(call flat_run,$(FLAT_SLOW_CORNER),flat_port_case,,tests/cases/crag_tpf_output_budget_from_bank_mean.tcl); }
	grep '^case: pf_addr' $(FLAT_BUILD)/flat_port_case.log
	grep '^CHECK setup *pass' $(FLAT_BUILD)/flat_port_case.log
	grep '^CHECK port_budgets *FAIL.* to pf_addr\[16\]' $(FLAT_BUILD)/flat_port_case.log

# With the SRAM check derates back at 1.0 the SRAM setup time at SS is
# the library's own
.PHONY: check-flat-timing-sram-case
check-flat-timing-sram-case:
	! { $(call flat_run,$(FLAT_SLOW_CORNER),flat_sram_case,,tests/cases/crag_bank_no_sram_check_derate.tcl); }
	grep '^case:' $(FLAT_BUILD)/flat_sram_case.log
	grep '^CHECK sram_check *FAIL' $(FLAT_BUILD)/flat_sram_case.log

# ==============================================================
# SRAM check derates
# ==============================================================
# The bank's constraints at each corner, one session a corner, with
# that corner's libraries. The SDC is named relative to the folder
# that the run starts in, which for the case holds a changed copy.
# $(1) corner, $(2) role, $(3) log name, $(4) folder
sram_check_run = mkdir -p $(FIGURE_BUILD) && cd $(4) && env FLOW_HOME=$(CHECKS_FLOW) SIGNOFF_ROLE=$(2) \
                 CHECK_DB=$(abspath $(CHECK_BANK_DB)) CHECK_LIBS="$(call flat_libs,$(1))" CHECK_SDC=constraints/crag_bank/func.sdc \
                 $(CHECKS_ORD) $(CHECKS_ROOT)/scripts/sram_checks.tcl > $(FIGURE_BUILD)/$(3).log 2>&1; rc=$$?; \
                 grep '^FIGURE\|^CHECK\|^Error\|ERROR' $(FIGURE_BUILD)/$(3).log; [ $$rc = 0 ]

.PHONY: check-sram-derate check-sram-derate-case
check-sram-derate:
	$(call require_file,$(CHECK_BANK_DB))
	status=0; \
	$(call sram_check_run,SS,slow,sram_SS,$(CHECKS_ROOT)) || status=1; \
	$(call sram_check_run,TT,typical,sram_TT,$(CHECKS_ROOT)) || status=1; \
	$(call sram_check_run,FF,fast,sram_FF,$(CHECKS_ROOT)) || status=1; \
	exit $$status

# A copy of the bank's constraints without the SRAM check derates
SRAM_CASE := $(CHECKS_BUILD)/sram_case

check-sram-derate-case:
	$(call require_file,$(CHECK_BANK_DB))
	rm -rf $(SRAM_CASE) && mkdir -p $(SRAM_CASE)/constraints
	cp -r $(CHECKS_ROOT)/constraints/crag_bank $(SRAM_CASE)/constraints/
	sed -i '/-cell_check/d' $(SRAM_CASE)/constraints/crag_bank/ports.sdc
	! grep -q -e -cell_check $(SRAM_CASE)/constraints/crag_bank/ports.sdc
	! { $(call sram_check_run,SS,slow,sram_case,$(SRAM_CASE)); }
	grep '^CHECK sram_check *FAIL *SS: setup off' $(FIGURE_BUILD)/sram_case.log

# ==============================================================
# Mutant equivalence proofs
# ==============================================================
# Each proof runs SBY on the RTL with formal models of the macros
# and passes only on a proof by induction. A failed or undecided
# proof fails the target, and the case must fail on its claim.
PROVE_BUILD   := $(CHECKS_BUILD)/prove
PROVE_TIMEOUT ?= 3600

# $(1) configuration, $(2) task, $(3) work folder. SBY takes the
# file list relative to the folder that it runs in.
prove_run = mkdir -p $(PROVE_BUILD) && rm -rf $(3) && cd $(dir $(1)) && \
            timeout $(PROVE_TIMEOUT) sby -f -d $(3) $(notdir $(1)) $(2) > $(3).log 2>&1; rc=$$?; \
            grep 'summary\|DONE' $(3).log; [ $$rc = 0 ] && grep -q 'DONE (PASS' $(3).log

.PHONY: prove-mutants prove-mutants-case
prove-mutants:
	$(call prove_run,$(CHECKS_ROOT)/formal/top_dispatch.sby,,$(PROVE_BUILD)/top_dispatch)
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_tag.sby,,$(PROVE_BUILD)/bank_tag)

# With tag bits 11 and 14 dropped, two lines of one bank and set meet
# in a compare, so the claim fails and nothing else may
TAG_CLAIM = bank_tag_proof.sv:$(shell grep -n 'assert .dut.u_match.tag_equal' $(CHECKS_ROOT)/formal/bank_tag_proof.sv | cut -d: -f1)\.

prove-mutants-case:
	! { $(call prove_run,$(CHECKS_ROOT)/tests/cases/crag_bank_tag_bits_11_14.sby,,$(PROVE_BUILD)/tag_case); }
	grep 'failed assertion .*$(TAG_CLAIM)' $(PROVE_BUILD)/tag_case.log
	! grep 'failed assertion' $(PROVE_BUILD)/tag_case.log | grep -v '$(TAG_CLAIM)'

# A tenant's occupancy stays within the bank's 1,024 entries, so a reset
# quota of 1536 never changes its flag, and a row read through a valid
# pointer always carries the way that hit
.PHONY: prove-bank-quota prove-bank-owner prove-bank-quota-case prove-bank-owner-case
prove-mutants: prove-bank-quota prove-bank-owner
prove-mutants-case: prove-bank-quota-case prove-bank-owner-case

# The set count bounds the tree's leaves, and each run of the quota
# proof takes the bound of the run before it, so they run in order
prove-bank-quota:
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_set_count.sby,,$(PROVE_BUILD)/bank_set_count)
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_quota.sby,level1,$(PROVE_BUILD)/bank_quota_level1)
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_quota.sby,level2,$(PROVE_BUILD)/bank_quota_level2)
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_quota.sby,level3,$(PROVE_BUILD)/bank_quota_level3)
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_quota.sby,level4,$(PROVE_BUILD)/bank_quota_level4)
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_quota.sby,level5,$(PROVE_BUILD)/bank_quota_level5)
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_quota.sby,level6,$(PROVE_BUILD)/bank_quota_level6)
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_quota.sby,level7,$(PROVE_BUILD)/bank_quota_level7)
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_quota.sby,level8,$(PROVE_BUILD)/bank_quota_level8)
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_quota.sby,flag,$(PROVE_BUILD)/bank_quota_flag)

prove-bank-owner:
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_owner.sby,,$(PROVE_BUILD)/bank_owner)

# A reset quota of 1023 differs once one tenant holds every entry, and
# the owner check of the row not read fails in a set with two owners.
# Each case must fail on its claim and nowhere else.
QUOTA_CLAIM = bank_quota_proof.sv:$(shell grep -n 'assert .other_over' $(CHECKS_ROOT)/formal/bank_quota_proof.sv | cut -d: -f1)\.
OWNER_CLAIM = bank_owner_proof.sv:$(shell grep -n 'assert .OTHER_ROW' $(CHECKS_ROOT)/formal/bank_owner_proof.sv | cut -d: -f1)\.

prove-bank-quota-case:
	! { $(call prove_run,$(CHECKS_ROOT)/tests/cases/crag_bank_quota_reset_1023.sby,,$(PROVE_BUILD)/quota_case); }
	grep 'failed assertion .*$(QUOTA_CLAIM)' $(PROVE_BUILD)/quota_case.log
	! grep 'failed assertion' $(PROVE_BUILD)/quota_case.log | grep -v '$(QUOTA_CLAIM)'

prove-bank-owner-case:
	! { $(call prove_run,$(CHECKS_ROOT)/tests/cases/crag_bank_owner_other_row.sby,,$(PROVE_BUILD)/owner_case); }
	grep 'failed assertion .*$(OWNER_CLAIM)' $(PROVE_BUILD)/owner_case.log
	! grep 'failed assertion' $(PROVE_BUILD)/owner_case.log | grep -v '$(OWNER_CLAIM)'

# The issue register never marks an operation without its valid bit,
# and a hit on a way that lost row 1 finds that row carrying another
# way or tenant, so the extra row read reaches no output
.PHONY: prove-bank-issue prove-bank-rowless prove-bank-issue-case prove-bank-rowless-case
prove-mutants: prove-bank-issue prove-bank-rowless
prove-mutants-case: prove-bank-issue-case prove-bank-rowless-case

prove-bank-issue:
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_issue.sby,,$(PROVE_BUILD)/bank_issue)

# The update run takes as given what the index run shows at the hit,
# and the queue run what the update run shows of candidate addresses
prove-bank-rowless:
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_rowless.sby,index,$(PROVE_BUILD)/bank_rowless_index)
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_rowless.sby,update,$(PROVE_BUILD)/bank_rowless_update)
	$(call prove_run,$(CHECKS_ROOT)/formal/bank_rowless.sby,queue,$(PROVE_BUILD)/bank_rowless_queue)

# A stuck operation term differs at every lookup, a new entry names
# row 0 while that row may still carry its way's evicted entry, and the
# extra row does reach the candidate register, whose address counts
# only when valid
ISSUE_CLAIM   = bank_issue_proof.sv:$(shell grep -n 'assert .dut.writer_ahead == issue_valid' $(CHECKS_ROOT)/formal/bank_issue_proof.sv | cut -d: -f1)\.
ROWLESS_CLAIM = bank_owner_proof.sv:$(shell grep -n 'assert .!owns.rows.ROWLESS_ROW' $(CHECKS_ROOT)/formal/bank_owner_proof.sv | cut -d: -f1)\.
UPDATE_CLAIM  = bank_update_proof.sv:$(shell grep -n 'assert .candidate_addr.0..slot. ==' $(CHECKS_ROOT)/formal/bank_update_proof.sv | cut -d: -f1)\.

prove-bank-issue-case:
	! { $(call prove_run,$(CHECKS_ROOT)/tests/cases/crag_bank_issue_operation_stuck.sby,,$(PROVE_BUILD)/issue_case); }
	grep 'failed assertion .*$(ISSUE_CLAIM)' $(PROVE_BUILD)/issue_case.log
	! grep 'failed assertion' $(PROVE_BUILD)/issue_case.log | grep -v '$(ISSUE_CLAIM)'

prove-bank-rowless-case:
	! { $(call prove_run,$(CHECKS_ROOT)/tests/cases/crag_bank_rowless_row_0.sby,,$(PROVE_BUILD)/rowless_case); }
	grep 'failed assertion .*$(ROWLESS_CLAIM)' $(PROVE_BUILD)/rowless_case.log
	! grep 'failed assertion' $(PROVE_BUILD)/rowless_case.log | grep -v '$(ROWLESS_CLAIM)'
	! { $(call prove_run,$(CHECKS_ROOT)/tests/cases/crag_bank_rowless_all_slots.sby,,$(PROVE_BUILD)/update_case); }
	grep 'failed assertion .*$(UPDATE_CLAIM)' $(PROVE_BUILD)/update_case.log
	! grep 'failed assertion' $(PROVE_BUILD)/update_case.log | grep -v '$(UPDATE_CLAIM)'

# ==============================================================
# Groups
# ==============================================================
.PHONY: checks checks-bank checks-cases
checks-bank: check-reset-x check-scan-bank check-hold-bank check-slvt-bank check-partitions-bank check-latency-bank
checks: check-reset-x check-scan check-scan-func check-hold check-slvt check-partitions check-latency check-pin-spread check-flat-timing \
        check-sram-derate prove-mutants
checks-cases: check-reset-x-case check-reset-sync-case check-scan-case check-scan-func-case check-scan-func-state-case \
              check-hold-case check-slvt-case check-channel-case check-latency-case check-pin-spread-case check-flat-timing-case \
              check-flat-timing-sram-case check-flat-timing-port-case check-sram-derate-case prove-mutants-case
