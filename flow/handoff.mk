# --------------------------------------------------------------
# handoff.mk   Hand-off views of the top and the bank
# --------------------------------------------------------------

HANDOFF_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_DIR    ?= build/handoff
HANDOFF_OUT     = $(abspath $(HANDOFF_DIR))
HANDOFF_WORK    = $(HANDOFF_OUT)/work
HANDOFF_LOGS    = $(HANDOFF_OUT)/logs
HANDOFF_FLOW   ?= $(or $(FLOW_HOME),/opt/orfs/flow)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The run that made the final databases, for the manifest
HANDOFF_RUN    ?=

# Clock pin note of the top's SDC. An empty transition states the
# one that the driver gives at the pin at SS.
CLK_PIN_DRIVER     ?= BUFx8_ASAP7_75t_SL
CLK_PIN_TRANSITION ?=

# Unannotated drivers accepted by the SPEF read-back. Every one must
# drive nothing: on top-route-5 these are 372 clock-tree dummy loads
# and the 15 unused reg_wdata bits, on bank-route-5 177 dummy loads
# and test_mode, which no bank logic reads.
HANDOFF_UNANNOTATED_TOP  ?= 387
HANDOFF_UNANNOTATED_BANK ?= 178

# Threads are pinned, as in the flow.
HANDOFF_THREADS := 4

# Result lines are piped, so a failure anywhere in a pipe counts.
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error HANDOFF_RUN must name the run of the final databases, e.g. HANDOFF_RUN=top-route-6)
endif
endif

# ==============================================================
# Sources
# ==============================================================
# The views are taken from the final databases as they stand. No
# file of the flow is a prerequisite, so make never reruns a stage.
# A folder that holds the same names can stand in for either level.
HANDOFF_TOP_FINAL  ?= $(HANDOFF_ROOT)/build/crag_tpf/results/asap7/crag_tpf/base
HANDOFF_BANK_FINAL ?= $(HANDOFF_ROOT)/build/crag_bank/results/asap7/crag_bank/base
HANDOFF_BANK_VIEWS ?= $(HANDOFF_ROOT)/build/crag_bank/views
HANDOFF_BANK_LEF   ?= $(HANDOFF_ROOT)/build/crag_bank/crag_bank.lef

handoff_final = $(if $(filter crag_tpf,$(1)),$(HANDOFF_TOP_FINAL),$(HANDOFF_BANK_FINAL))

HANDOFF_SOURCES := $(addprefix $(HANDOFF_TOP_FINAL)/,6_final.odb 6_final.gds 5_1_grt.sdc) \
                   $(addprefix $(HANDOFF_BANK_FINAL)/,6_final.odb 6_final.gds 5_1_grt.sdc) \
                   $(HANDOFF_BANK_LEF) $(foreach role,slow typical fast,$(HANDOFF_BANK_VIEWS)/crag_bank_$(role).lib)
HANDOFF_SCRIPTS := $(addprefix $(HANDOFF_ROOT)/flow/handoff/,gds.py netlist.tcl sdc.tcl timing_view.tcl) \
                   $(HANDOFF_ROOT)/flow/crag_tpf/extract.tcl $(HANDOFF_ROOT)/flow/lib/abstract.tcl \
                   $(wildcard $(HANDOFF_ROOT)/constraints/crag_*/*.sdc)

# Die areas as the flow set them
handoff_die = $(shell sed -n "s/.*CRAG_DIE_AREA='\([^']*\)'.*/\1/p" $(HANDOFF_ROOT)/build/$(1)/outline.args)

# ==============================================================
# Sessions
# ==============================================================
HANDOFF_SESSION = cd $(HANDOFF_ROOT) && env PLATFORM_DIR=$(HANDOFF_FLOW)/platforms/asap7
HANDOFF_OPENROAD = openroad -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_STA      = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# ORFS session of one level in the hand-off's own work folder
HANDOFF_ORFS = cd $(HANDOFF_ROOT) && $(MAKE) --no-print-directory -f $(HANDOFF_FLOW)/Makefile \
               CRAG_ROOT=$(HANDOFF_ROOT) NUM_CORES=$(HANDOFF_THREADS) \
               DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/$(1)/config.mk WORK_HOME=$(HANDOFF_WORK)/$(1) \
               CRAG_BANK_LEF=$(HANDOFF_BANK_LEF) CRAG_BANK_LIB=$(HANDOFF_BANK_VIEWS)/crag_bank_slow.lib \
               CRAG_BANK_FAST_LIB=$(HANDOFF_BANK_VIEWS)/crag_bank_fast.lib \
               $(file <$(HANDOFF_ROOT)/build/$(1)/outline.args)

# Runs a session into its log and shows its result lines; $(1) log,
# $(2) command, $(3) result pattern
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	{ $(2); } > $(1) 2>&1; status=$$?; \
	  grep -E '$(3)' $(1); \
	  [ $$status = 0 ] || { echo "ERROR $(notdir $(1)) exit $$status"; grep -v '1212\|^\[INFO' $(1) | tail -15; exit 1; }
endef

# ==============================================================
# Source stamp
# ==============================================================
# Rewritten only when the content of a source, a script or a setting
# changes, so that a second make handoff writes nothing again.
.PHONY: HANDOFF_FORCE
HANDOFF_FORCE:

# A level whose flow holds its lock is being rebuilt, and its final
# files may be gone or half written.
$(HANDOFF_WORK)/sources.sha: HANDOFF_FORCE
	@mkdir -p $(@D)
	@for level in crag_tpf crag_bank; do \
	  flock -n $(HANDOFF_ROOT)/build/$$level.lock true || { echo "ERROR the $$level flow is running; hand off after it"; exit 1; }; done
	@for source in $(HANDOFF_SOURCES) $(HANDOFF_ROOT)/build/crag_tpf/outline.args $(HANDOFF_ROOT)/build/crag_bank/outline.args; do \
	  test -s $$source || { echo "ERROR missing source $$source"; exit 1; }; done
	@cat $(HANDOFF_SOURCES) $(HANDOFF_SCRIPTS) | sha256sum > $@.new
	@echo '$(CLK_PIN_DRIVER) $(CLK_PIN_TRANSITION) $(HANDOFF_FLOW)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "hand-off sources changed"; fi

# Liberty files of each corner: cells and SRAMs, without the bank
handoff_corner = $(patsubst $(1):%,%,$(filter $(1):%,slow:WC typical:TC fast:BC))

$(HANDOFF_WORK)/libs_%.txt: $(HANDOFF_WORK)/sources.sha
	$(call HANDOFF_ORFS,crag_bank) CORNER=$(call handoff_corner,$*) print-LIB_FILES | sed -n 's/^LIB_FILES: //p' > $@
	test -s $@

$(HANDOFF_WORK)/lefs.txt: $(HANDOFF_WORK)/sources.sha
	$(call HANDOFF_ORFS,crag_bank) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  | sed -n 's/^[A-Z_]*LEFS*: //p' > $@.tmp
	{ head -1 $@.tmp; tail -n +2 $@.tmp | tr '\n' ' '; echo; } > $@ && rm $@.tmp
	test $$(wc -l < $@) = 2

# ==============================================================
# GDS
# ==============================================================
# The top's final GDS holds the banks when the flow merged them; the
# script copies it then, and merges the bank's GDS otherwise.
$(HANDOFF_OUT)/gds/crag_tpf.gds: $(HANDOFF_WORK)/sources.sha
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_LOGS)/gds_crag_tpf.log,$(HANDOFF_PYTHON) flow/handoff/gds.py \
	  $(HANDOFF_TOP_FINAL)/6_final.gds crag_bank $(HANDOFF_BANK_FINAL)/6_final.gds $@.tmp,^GDS|^ERROR)
	mv $@.tmp $@

$(HANDOFF_OUT)/gds/crag_bank.gds: $(HANDOFF_WORK)/sources.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_BANK_FINAL)/6_final.gds $@

# ==============================================================
# LEF
# ==============================================================
$(HANDOFF_OUT)/lef/crag_tpf.lef: $(HANDOFF_WORK)/sources.sha
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_LOGS)/lef_crag_tpf.log,$(HANDOFF_SESSION) CRAG_DB=$(HANDOFF_TOP_FINAL)/6_final.odb \
	  CRAG_LEF=$@.tmp $(HANDOFF_OPENROAD) flow/lib/abstract.tcl,^VIEW)
	mv $@.tmp $@

$(HANDOFF_OUT)/lef/crag_bank.lef: $(HANDOFF_WORK)/sources.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_BANK_LEF) $@

# ==============================================================
# Netlists
# ==============================================================
$(HANDOFF_OUT)/verilog/%.v: $(HANDOFF_WORK)/sources.sha
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_LOGS)/verilog_$*.log,$(HANDOFF_SESSION) \
	  CRAG_DB=$(call handoff_final,$*)/6_final.odb CRAG_NETLIST=$@.tmp \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl,^NETLIST)
	mv $@.tmp $@

# ==============================================================
# SPEF
# ==============================================================
# extract.tcl runs as in the flow, on the final database linked into
# the work folder, so nothing is written beside the flow's results.
$(HANDOFF_OUT)/spef/%.spef: $(HANDOFF_WORK)/sources.sha
	@mkdir -p $(@D) $(HANDOFF_WORK)/$*/results/asap7/$*/base
	ln -sf $(call handoff_final,$*)/6_final.odb $(HANDOFF_WORK)/$*/results/asap7/$*/base/6_final.odb
	ln -sf $(call handoff_final,$*)/5_1_grt.sdc $(HANDOFF_WORK)/$*/results/asap7/$*/base/5_1_grt.sdc
	ln -sf $(call handoff_final,$*)/5_route.sdc $(HANDOFF_WORK)/$*/results/asap7/$*/base/5_route.sdc
	rm -f $(HANDOFF_WORK)/$*/results/asap7/$*/base/$*.spef
	$(call handoff_run,$(HANDOFF_LOGS)/spef_$*.log,$(call HANDOFF_ORFS,$*) CRAG_EXTRACT_DB=6_final.odb \
	  CRAG_EXTRACT_SPEF=$*.spef run RUN_SCRIPT=$(HANDOFF_ROOT)/flow/crag_tpf/extract.tcl RUN_LOG_NAME_STEM=extract,RCX-0045)
	mv $(HANDOFF_WORK)/$*/results/asap7/$*/base/$*.spef $@

# ==============================================================
# Liberty
# ==============================================================
# One corner a session. The banks are timed by their own view of
# the same corner, the top's wires by its SPEF.
$(HANDOFF_OUT)/lib/crag_tpf_%.lib: $(HANDOFF_WORK)/libs_%.txt $(HANDOFF_OUT)/spef/crag_tpf.spef
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_LOGS)/lib_crag_tpf_$*.log,$(HANDOFF_SESSION) CRAG_DB=$(HANDOFF_TOP_FINAL)/6_final.odb \
	  CRAG_ROLE=$* CRAG_LIBS="$$(cat $<) $(HANDOFF_BANK_VIEWS)/crag_bank_$*.lib" \
	  CRAG_SPEF=$(HANDOFF_OUT)/spef/crag_tpf.spef CRAG_SDC=constraints/crag_tpf/flow.sdc CRAG_LIB=$@.tmp \
	  $(HANDOFF_OPENROAD) flow/handoff/timing_view.tcl,^VIEW)
	mv $@.tmp $@

$(HANDOFF_OUT)/lib/crag_bank_%.lib: $(HANDOFF_WORK)/sources.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_BANK_VIEWS)/crag_bank_$*.lib $@

# ==============================================================
# SDC
# ==============================================================
# Each mode's SDC is read on the final database with its SPEF at SS
# and written back resolved, with the clock pin note on top.
define handoff_sdc
$(HANDOFF_OUT)/sdc/$(1)_$(2).sdc: $(HANDOFF_WORK)/libs_slow.txt $(HANDOFF_OUT)/spef/$(1).spef
	@mkdir -p $$(@D)
	$$(call handoff_run,$(HANDOFF_LOGS)/sdc_$(1)_$(2).log,$(HANDOFF_SESSION) \
	  CRAG_DB=$(call handoff_final,$(1))/6_final.odb \
	  CRAG_LIBS="$$$$(cat $(HANDOFF_WORK)/libs_slow.txt) $(if $(filter crag_tpf,$(1)),$(HANDOFF_BANK_VIEWS)/crag_bank_slow.lib)" \
	  CRAG_SPEF=$(HANDOFF_OUT)/spef/$(1).spef CRAG_MODE_SDC=constraints/$(1)/$(2).sdc CRAG_OUT=$$@ \
	  CRAG_CLK_DRIVER=$(CLK_PIN_DRIVER) CRAG_CLK_TRANSITION=$(CLK_PIN_TRANSITION) \
	  CRAG_CLK_NOTE=$(if $(filter crag_tpf,$(1)),pin,tree) $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl,^SDC)
endef

$(foreach level,crag_tpf crag_bank,$(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))

# ==============================================================
# Read-back
# ==============================================================
HANDOFF_ROLES := slow typical fast
HANDOFF_VIEWS := gds/crag_tpf.gds gds/crag_bank.gds lef/crag_tpf.lef lef/crag_bank.lef \
                 $(foreach level,crag_tpf crag_bank,$(foreach role,$(HANDOFF_ROLES),lib/$(level)_$(role).lib)) \
                 verilog/crag_tpf.v verilog/crag_bank.v spef/crag_tpf.spef spef/crag_bank.spef \
                 $(foreach level,crag_tpf crag_bank,$(foreach mode,func shift,sdc/$(level)_$(mode).sdc))

# GDS in KLayout: one top cell, the metal layers, the die, and no
# empty cell but the SRAMs, which have no layout in the kit
HANDOFF_TOP_METALS  := 19,20,30,40,50,60,70,80,90
HANDOFF_BANK_METALS := 19,20,30,40,50

handoff_read_gds = $(HANDOFF_PYTHON) flow/handoff/read_gds.py $(1) --top $(2) --die "$(call handoff_die,$(2))" --layers $(3) $(4)
HANDOFF_BANK_SIZE = $(word 3,$(call handoff_die,crag_bank)):$(word 4,$(call handoff_die,crag_bank))

$(HANDOFF_LOGS)/read_gds_crag_tpf.log: $(HANDOFF_OUT)/gds/crag_tpf.gds $(HANDOFF_ROOT)/flow/handoff/read_gds.py
	$(call handoff_run,$@.tmp,$(call handoff_read_gds,$<,crag_tpf,$(HANDOFF_TOP_METALS),--block crag_bank:8:$(HANDOFF_BANK_SIZE)),^CHECK|^GDS)
	mv $@.tmp $@

$(HANDOFF_LOGS)/read_gds_crag_bank.log: $(HANDOFF_OUT)/gds/crag_bank.gds $(HANDOFF_ROOT)/flow/handoff/read_gds.py
	$(call handoff_run,$@.tmp,$(call handoff_read_gds,$<,crag_bank,$(HANDOFF_BANK_METALS),),^CHECK|^GDS)
	mv $@.tmp $@

# LEF and Liberty in a fresh OpenROAD session. The top's views are
# linked in a wrapper of their own, the bank's in the top's netlist.
handoff_read_views = $(HANDOFF_SESSION) CRAG_CELL=$(1) CRAG_DIE="$(call handoff_die,$(1))" \
                     CRAG_TECH_LEF=$$(head -1 $(HANDOFF_WORK)/lefs.txt) CRAG_VIEW_LEF=$(2) \
                     $(foreach role,$(HANDOFF_ROLES),CRAG_VIEW_LIB_$(role)=$(HANDOFF_OUT)/lib/$(1)_$(role).lib) \
                     CRAG_WORK=$(HANDOFF_WORK) $(3) $(HANDOFF_OPENROAD) flow/handoff/read_views.tcl

$(HANDOFF_LOGS)/read_views_crag_tpf.log: $(HANDOFF_OUT)/lef/crag_tpf.lef $(HANDOFF_WORK)/lefs.txt $(HANDOFF_ROOT)/flow/handoff/read_views.tcl \
  $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_OUT)/lib/crag_tpf_$(role).lib)
	$(call handoff_run,$@.tmp,$(call handoff_read_views,crag_tpf,$<,CRAG_INSTANCES=1),^CHECK|^VIEWS)
	mv $@.tmp $@

$(HANDOFF_LOGS)/read_views_crag_bank.log: $(HANDOFF_OUT)/lef/crag_bank.lef $(HANDOFF_WORK)/lefs.txt $(HANDOFF_ROOT)/flow/handoff/read_views.tcl \
  $(HANDOFF_OUT)/verilog/crag_tpf.v $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_OUT)/lib/crag_bank_$(role).lib $(HANDOFF_WORK)/libs_$(role).txt)
	$(call handoff_run,$@.tmp,$(call handoff_read_views,crag_bank,$<,CRAG_INSTANCES=8 \
	  CRAG_LEFS="$$(tail -1 $(HANDOFF_WORK)/lefs.txt)" CRAG_NETLIST=$(HANDOFF_OUT)/verilog/crag_tpf.v CRAG_NETLIST_TOP=crag_tpf \
	  $(foreach role,$(HANDOFF_ROLES),CRAG_LIBS_$(role)="$$(cat $(HANDOFF_WORK)/libs_$(role).txt)")),^CHECK|^VIEWS)
	mv $@.tmp $@

# Netlist with its SPEF and each mode's SDC in OpenSTA, at SS
handoff_read_netlist = $(HANDOFF_SESSION) CRAG_LIBS="$$(cat $(HANDOFF_WORK)/libs_slow.txt) \
                       $(if $(filter crag_tpf,$(1)),$(HANDOFF_OUT)/lib/crag_bank_slow.lib)" \
                       CRAG_NETLIST=$(HANDOFF_OUT)/verilog/$(1).v CRAG_TOP=$(1) $(2) $(HANDOFF_STA) flow/handoff/read_netlist.tcl

handoff_unannotated = $(if $(filter crag_tpf,$(1)),$(HANDOFF_UNANNOTATED_TOP),$(HANDOFF_UNANNOTATED_BANK))

$(HANDOFF_LOGS)/read_netlist_%_func.log: $(HANDOFF_OUT)/verilog/%.v $(HANDOFF_OUT)/spef/%.spef $(HANDOFF_OUT)/sdc/%_func.sdc \
  $(HANDOFF_WORK)/libs_slow.txt $(HANDOFF_OUT)/lib/crag_bank_slow.lib $(HANDOFF_ROOT)/flow/handoff/read_netlist.tcl
	$(call handoff_run,$@.tmp,$(call handoff_read_netlist,$*,CRAG_SPEF=$(HANDOFF_OUT)/spef/$*.spef \
	  CRAG_UNANNOTATED=$(call handoff_unannotated,$*) CRAG_SDC=$(HANDOFF_OUT)/sdc/$*_func.sdc),^CHECK|^READ|^worst)
	mv $@.tmp $@

$(HANDOFF_LOGS)/read_netlist_%_shift.log: $(HANDOFF_OUT)/verilog/%.v $(HANDOFF_OUT)/sdc/%_shift.sdc \
  $(HANDOFF_WORK)/libs_slow.txt $(HANDOFF_OUT)/lib/crag_bank_slow.lib $(HANDOFF_ROOT)/flow/handoff/read_netlist.tcl
	$(call handoff_run,$@.tmp,$(call handoff_read_netlist,$*,CRAG_SDC=$(HANDOFF_OUT)/sdc/$*_shift.sdc),^CHECK|^READ)
	mv $@.tmp $@

HANDOFF_READBACK := $(addprefix $(HANDOFF_LOGS)/,read_gds_crag_tpf.log read_gds_crag_bank.log \
                    read_views_crag_tpf.log read_views_crag_bank.log \
                    $(foreach level,crag_tpf crag_bank,read_netlist_$(level)_func.log read_netlist_$(level)_shift.log))

# ==============================================================
# Manifest
# ==============================================================
.PHONY: handoff
# The sources are hashed again at the end, so that a flow that
# replaced them while the views were written is caught.
handoff: $(HANDOFF_READBACK) $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS))
	cat $(HANDOFF_SOURCES) $(HANDOFF_SCRIPTS) | sha256sum | cmp -s - <(head -1 $(HANDOFF_WORK)/sources.sha) \
	  || { echo "ERROR the sources changed while the views were written; run make handoff again"; exit 1; }
	cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) flow/handoff/manifest.py --dir $(HANDOFF_OUT) --root $(HANDOFF_ROOT) \
	  --run '$(HANDOFF_RUN)' --flow $(HANDOFF_FLOW) --clock-driver $(CLK_PIN_DRIVER) \
	  $(addprefix --input ,$(HANDOFF_SOURCES)) $(addprefix --readback ,$(HANDOFF_READBACK)) $(HANDOFF_VIEWS)
	cat $(HANDOFF_OUT)/MANIFEST.txt

# ==============================================================
# Bad inputs
# ==============================================================
# A LEF cut off in the middle of its macro and a top GDS whose banks
# are empty, as from a merge that found no bank GDS. Each read-back
# must fail, and for its own reason.
HANDOFF_CASE = $(HANDOFF_OUT)/case

.PHONY: handoff-case
handoff-case: $(HANDOFF_OUT)/lef/crag_tpf.lef $(HANDOFF_OUT)/gds/crag_tpf.gds $(HANDOFF_WORK)/lefs.txt \
  $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_OUT)/lib/crag_tpf_$(role).lib)
	rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	head -c $$(( $$(stat -c %s $(HANDOFF_OUT)/lef/crag_tpf.lef) / 2 )) $(HANDOFF_OUT)/lef/crag_tpf.lef > $(HANDOFF_CASE)/crag_tpf.lef
	! { $(call handoff_read_views,crag_tpf,$(HANDOFF_CASE)/crag_tpf.lef,CRAG_INSTANCES=1) > $(HANDOFF_CASE)/read_views.log 2>&1; }
	grep -m3 'ODB-0292\|^CHECK lef_.*FAIL' $(HANDOFF_CASE)/read_views.log
	cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) tests/cases/crag_tpf_gds_without_banks.py $(HANDOFF_OUT)/gds/crag_tpf.gds $(HANDOFF_CASE)/crag_tpf.gds
	! { cd $(HANDOFF_ROOT) && $(call handoff_read_gds,$(HANDOFF_CASE)/crag_tpf.gds,crag_tpf,$(HANDOFF_TOP_METALS),\
	  --block crag_bank:8:$(HANDOFF_BANK_SIZE)) > $(HANDOFF_CASE)/read_gds.log 2>&1; }
	grep '^CHECK empty_cells *FAIL.*crag_bank' $(HANDOFF_CASE)/read_gds.log
	grep '^CHECK block crag_bank *FAIL' $(HANDOFF_CASE)/read_gds.log
