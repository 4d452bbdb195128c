# --------------------------------------------------------------
# flow.mk   Place-and-route stages of the bank and the top
# --------------------------------------------------------------

CRAG_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD      := $(CRAG_ROOT)/build
FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad
PYTHON     ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3

# Checks pipe their reports, so a failure anywhere in a pipe counts.
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Threads are pinned so that placements repeat from run to run.
NUM_CORES  := 4

# DFFHQx4 has no scan twin. The platform's own list is replaced on
# the command line because its config.mk assigns it outright. Scan
# flops stay out of synthesis; after the swap they may be resized.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

# ==============================================================
# File lists
# ==============================================================
rtl_files = $(shell $(PYTHON) $(CRAG_ROOT)/flow/lib/file_list.py $(1) $(CRAG_ROOT) $(2))

# The top reads the bank from its abstract, so of the bank's files
# only those that the top's own modules use stay in its list.
CRAG_BANK_FILES ?= $(call rtl_files,designs/crag_bank.json)
CRAG_TOP_FILES  ?= $(call rtl_files,design.json,designs/crag_bank.json rtl/crag_pkg.sv rtl/crag_clock_gate.sv)

# ==============================================================
# Content stamps
# ==============================================================
# A stage runs again when the content of its inputs changes, not
# their dates: each stamp is rewritten only when its hash differs.
define stamp
	@mkdir -p $(@D)
	@cat $(1) /dev/null | sha256sum > $@.new
	@printf '%s\n' '$(2)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# One make at a time drives a level's flow. A long run holds the
# level's lock (CRAG_FLOW_LOCKED=1 flock build/LEVEL.lock make ...),
# and a second make stops here instead of rebuilding under it.
flow_guard = @mkdir -p $(BUILD) && if [ -z "$$CRAG_FLOW_LOCKED" ] && ! flock -n $(BUILD)/$(1).lock true; then \
             echo "ERROR the $(1) flow is running in another make; wait for it"; exit 1; fi

# The flow's own steps run one at a time, also under make -j: its
# do- targets of one stage are not ordered for parallel runs.
ORFS = cd $(CRAG_ROOT) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       CRAG_ROOT=$(CRAG_ROOT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# The project's own sessions take the flow's threads unless CI holds
# them to one, which leaves their reports unchanged.
SESSION_THREADS ?= $(NUM_CORES)

SESSION = cd $(CRAG_ROOT) && env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
RUN_TCL = $(OPENROAD) -exit -no_splash -threads $(SESSION_THREADS)

# ==============================================================
# Stages of one level
# ==============================================================
# $(1) level, $(2) RTL files, $(3) extra ORFS arguments,
# $(4) extra synthesis inputs, $(5) extra outline inputs,
# $(6) extra inputs of the GDS merge, $(7) commands after the GDS,
# $(8) database that the final stage reads in place of 5_route.odb
define level_stages
$(1)_WORK    := $(BUILD)/$(1)
$(1)_RESULTS := $(BUILD)/$(1)/results/asap7/$(1)/base
$(1)_STAMPS  := $(BUILD)/$(1)/stamps
$(1)_FLOW    := $(CRAG_ROOT)/flow/$(1)
$(1)_SDC     := $(wildcard $(CRAG_ROOT)/constraints/$(1)/*.sdc)
$(1)_ORFS     = $(ORFS) DESIGN_CONFIG=$(CRAG_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
                CRAG_BANK_FILES='$(CRAG_BANK_FILES)' CRAG_TOP_FILES='$(CRAG_TOP_FILES)' $(3) \
                $$(file <$(BUILD)/$(1)/outline.args)

# Synthesis
$$($(1)_STAMPS)/synth.sha: $(4) FORCE
	$$(call stamp,$(2) $$($(1)_SDC) $$($(1)_FLOW)/config.mk $$($(1)_FLOW)/synth.mk $(4),$(2) $(DONT_USE_SYNTH))

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_STAMPS)/synth.sha
	$$(call flow_guard,$(1))
	rm -f $$($(1)_RESULTS)/1_*
	$$($(1)_ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys do-1_synth
	touch $$@

# Liberty files of the flow's corner, for sessions of our own
$$($(1)_WORK)/libs.txt: $$($(1)_RESULTS)/1_synth.odb
	$$($(1)_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p' > $$@

# Cell count and outline
$$($(1)_STAMPS)/outline.sha: $$($(1)_RESULTS)/1_synth.odb $(5) FORCE
	$$(call stamp,$$($(1)_RESULTS)/1_2_yosys.v $(5) $(addprefix $(CRAG_ROOT)/flow/,lib/outline.tcl lib/cells.tcl \
	  crag_bank/settings.tcl crag_tpf/settings.tcl))

$$($(1)_WORK)/outline.args: $$($(1)_STAMPS)/outline.sha
	$(SESSION) CRAG_LEVEL=$(1) CRAG_DB=$$($(1)_RESULTS)/1_synth.odb CRAG_OUT=$$($(1)_WORK) \
	  CRAG_BANK_OUTLINE=$(BUILD)/crag_bank/outline.args $(RUN_TCL) flow/lib/outline.tcl 2>&1 | tee $$($(1)_WORK)/outline.log

# Floorplan: macros, pins, scan flops, taps and power grid. The
# synthesized SDC is hashed sorted, because its derates come out in
# a different order from one synthesis to the next.
$$($(1)_STAMPS)/floorplan.sha: $$($(1)_WORK)/outline.args FORCE
	$$(call stamp,$$($(1)_RESULTS)/1_2_yosys.v <(sort $$($(1)_RESULTS)/1_synth.sdc) $$($(1)_WORK)/outline.args \
	  $$(addprefix $$($(1)_FLOW)/,floorplan.mk settings.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl) \
	  $(addprefix $(CRAG_ROOT)/flow/lib/,floorplan.tcl scan.tcl),$(DONT_USE))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_STAMPS)/floorplan.sha
	$$(call flow_guard,$(1))
	rm -f $$($(1)_RESULTS)/2_*
	$$($(1)_ORFS) do-floorplan

# Placement with timing repair
$$($(1)_STAMPS)/place.sha: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	$$(call stamp,$$($(1)_RESULTS)/2_floorplan.odb $$(wildcard $$(addprefix $$($(1)_FLOW)/,place.mk stitch.tcl parasitics.tcl place_repair.tcl long_wires.tcl)) \
	  $(addprefix $(CRAG_ROOT)/flow/lib/,scan.tcl connect.tcl),$(DONT_USE))

$$($(1)_RESULTS)/3_place.odb: $$($(1)_STAMPS)/place.sha
	$$(call flow_guard,$(1))
	rm -f $$($(1)_RESULTS)/3_*
	$$($(1)_ORFS) do-place do-3_6_place_repair_timing
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$@

# Constraint, macro and supply checks on the placed level
$$($(1)_WORK)/place_check.log: $$($(1)_RESULTS)/3_place.odb $$($(1)_WORK)/libs.txt $$($(1)_SDC)
	$(SESSION) CRAG_DB=$$($(1)_RESULTS)/3_place.odb CRAG_SDC=constraints/$(1)/flow.sdc \
	  CRAG_LIBS="$$$$(cat $$($(1)_WORK)/libs.txt)" CRAG_REPORTS=$$($(1)_WORK)/reports \
	  $(RUN_TCL) flow/lib/check_place.tcl > $$@.tmp 2>&1 || { grep -v '^\[INFO' $$@.tmp | tail -40; exit 1; }
	grep '^CHECK\|^tns\|^wns\|^worst' $$@.tmp
	mv $$@.tmp $$@

# Clock tree, then timing repair against the built tree
$$($(1)_STAMPS)/cts.sha: $$($(1)_RESULTS)/3_place.odb FORCE
	$$(call stamp,$$($(1)_RESULTS)/3_place.odb $$(wildcard $$(addprefix $$($(1)_FLOW)/,cts.mk clock.tcl post_cts.tcl)) \
	  $(addprefix $(CRAG_ROOT)/flow/lib/,post_cts.tcl sram_clock.tcl),$(DONT_USE))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_STAMPS)/cts.sha
	$$(call flow_guard,$(1))
	rm -f $$($(1)_RESULTS)/4_* $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	$$($(1)_ORFS) do-cts

# Global route, judged before the detailed router starts
$$($(1)_STAMPS)/grt.sha: $$($(1)_RESULTS)/4_cts.odb FORCE
	$$(call stamp,$$($(1)_RESULTS)/4_cts.odb $$(wildcard $$(addprefix $$($(1)_FLOW)/,route.mk route.tcl long_wires.tcl)) \
	  $(CRAG_ROOT)/flow/lib/route_report.tcl,)

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_STAMPS)/grt.sha
	$$(call flow_guard,$(1))
	rm -f $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	$$($(1)_ORFS) do-5_1_grt

# Detailed route and fill cells
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$(call flow_guard,$(1))
	rm -f $$($(1)_RESULTS)/5_2_* $$($(1)_RESULTS)/5_3_* $$($(1)_RESULTS)/6_*
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, final report and GDS. The final report's own drop
# analysis is left out: it stops on the first grid fault, and the
# grid and drop are judged by sign-off from the bump sources.
#
# A level with a repair stage after routing hands its result to the
# final report as 6_1_fill.odb. The fill step that it replaces only
# copies 5_route.odb, because USE_FILL is unset on this platform.
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/$(or $(8),5_route.odb) $(6)
	$$(call flow_guard,$(1))
	rm -f $$($(1)_RESULTS)/6_*
	$(if $(8),cp $$($(1)_RESULTS)/$(8) $$($(1)_RESULTS)/6_1_fill.odb)
	$$($(1)_ORFS) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= \
	  $(if $(8),do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed,do-finish) do-gds
	$(7)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-check $(1)-cts $(1)-grt $(1)-route $(1)-final
$(1)-synth:     $$($(1)_WORK)/outline.args
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place:     $$($(1)_RESULTS)/3_place.odb
$(1)-check:     $$($(1)_WORK)/place_check.log
$(1)-cts:       $$($(1)_RESULTS)/4_cts.odb
$(1)-grt:       $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route:     $$($(1)_RESULTS)/5_route.odb
$(1)-final:     $$($(1)_RESULTS)/6_final.gds
endef

# ==============================================================
# Bank partition
# ==============================================================
# The bank's via cells carry its name, so that the top's merge keeps
# them apart from the top's own vias of the same name.
BANK_GDS_PREFIX = $(PYTHON_EXE) $(CRAG_ROOT)/flow/lib/gds_prefix.py $(crag_bank_RESULTS)/6_final.gds crag_bank_ && \
                  mv $(crag_bank_RESULTS)/6_final.gds.tmp $(crag_bank_RESULTS)/6_final.gds

$(eval $(call level_stages,crag_bank,$(CRAG_BANK_FILES),,,,,$$(BANK_GDS_PREFIX),5_4_swap.odb))

# Setup that the detailed route leaves short between registers is
# mended by threshold swaps alone, on the routed bank's extraction
# (swap.tcl); the final stage reads the result. In bank-route-9 the
# route left u_filter's entries from u_update/candidate_addr 5.6 ps
# short at SS, where global route had read the repair's margin.
BANK_SWAP_SETUP_MARGIN := 10

$(crag_bank_STAMPS)/swap.sha: $(crag_bank_RESULTS)/5_route.odb FORCE
	$(call stamp,$(crag_bank_RESULTS)/5_route.odb $(crag_bank_SDC) $(addprefix $(CRAG_ROOT)/flow/,crag_bank/swap.tcl \
	  crag_tpf/extract.tcl),$(BANK_SWAP_SETUP_MARGIN))

$(crag_bank_RESULTS)/5_4_swap.odb: $(crag_bank_STAMPS)/swap.sha
	$(call flow_guard,crag_bank)
	rm -f $(crag_bank_RESULTS)/5_4_* $(crag_bank_RESULTS)/6_*
	$(crag_bank_ORFS) CRAG_EXTRACT_DB=5_route.odb CRAG_EXTRACT_SPEF=5_4_swap_routed.spef \
	  run RUN_SCRIPT=$(CRAG_ROOT)/flow/crag_tpf/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(crag_bank_ORFS) CRAG_SWAP_SETUP_MARGIN=$(BANK_SWAP_SETUP_MARGIN) \
	  run RUN_SCRIPT=$(crag_bank_FLOW)/swap.tcl RUN_LOG_NAME_STEM=5_4_swap
	test -s $@

# Hand-off views: the LEF and one Liberty view a corner, each in
# an openroad session of its own. They come from the final database
# once its GDS exists, and from the placed one before, so that CI
# and the top's early stages need no routed bank. BANK_VIEW_STAGE
# (place or final) overrides the choice.
BANK_VIEW_STAGE ?= $(if $(wildcard $(crag_bank_RESULTS)/6_final.gds),final,place)
BANK_VIEWS      := $(BUILD)/crag_bank/views

$(if $(filter place final,$(BANK_VIEW_STAGE)),,$(error BANK_VIEW_STAGE must be place or final))
BANK_VIEW_DB    := $(crag_bank_RESULTS)/$(if $(filter place,$(BANK_VIEW_STAGE)),3_place.odb,6_final.odb)
BANK_VIEW_MADE  := $(crag_bank_RESULTS)/$(if $(filter place,$(BANK_VIEW_STAGE)),3_place.odb,6_final.gds)
BANK_VIEW_SDC   := constraints/crag_bank/views.sdc
BANK_VIEW_SPEF  := $(if $(filter final,$(BANK_VIEW_STAGE)),$(crag_bank_RESULTS)/6_final.spef)

# No stage of the flow reads the views' SDC, so it stays out of the
# bank's synthesis stamp. The stamp recipe expands this list when it
# runs, after this line.
crag_bank_SDC := $(filter-out %/$(notdir $(BANK_VIEW_SDC)),$(crag_bank_SDC))

CRAG_BANK_LEF         := $(BANK_VIEWS)/crag_bank.lef
CRAG_BANK_LIB         := $(BANK_VIEWS)/crag_bank_slow.lib
CRAG_BANK_TYPICAL_LIB := $(BANK_VIEWS)/crag_bank_typical.lib
CRAG_BANK_FAST_LIB    := $(BANK_VIEWS)/crag_bank_fast.lib

$(BANK_VIEWS)/source.sha: $(BANK_VIEW_MADE) FORCE
	$(call stamp,$(BANK_VIEW_DB) $(BANK_VIEW_SPEF) $(addprefix $(CRAG_ROOT)/,flow/lib/abstract.tcl \
	  $(BANK_VIEW_SDC) constraints/crag_bank/ports.sdc),$(BANK_VIEW_STAGE))

# Liberty files of each view's corner, as the flow lists them
view_corner = $(patsubst $(1):%,%,$(filter $(1):%,slow:WC typical:TC fast:BC))

.PRECIOUS: $(BANK_VIEWS)/libs_%.txt
$(BANK_VIEWS)/libs_%.txt: $(crag_bank_FLOW)/config.mk $(crag_bank_FLOW)/synth.mk
	@mkdir -p $(@D)
	$(crag_bank_ORFS) CORNER=$(call view_corner,$*) print-LIB_FILES | sed -n 's/^LIB_FILES: //p' > $@
	test -s $@

$(CRAG_BANK_LEF): $(BANK_VIEWS)/source.sha
	$(SESSION) CRAG_DB=$(BANK_VIEW_DB) CRAG_LEF=$@.tmp \
	  $(RUN_TCL) flow/lib/abstract.tcl > $(BANK_VIEWS)/lef.log 2>&1 || { tail -30 $(BANK_VIEWS)/lef.log; exit 1; }
	grep '^VIEW' $(BANK_VIEWS)/lef.log
	mv $@.tmp $@

$(BANK_VIEWS)/crag_bank_%.lib: $(BANK_VIEWS)/source.sha $(BANK_VIEWS)/libs_%.txt
	$(SESSION) SIGNOFF_ROLE=$* CRAG_DB=$(BANK_VIEW_DB) CRAG_SPEF=$(BANK_VIEW_SPEF) CRAG_SDC=$(BANK_VIEW_SDC) \
	  CRAG_LIBS="$$(cat $(BANK_VIEWS)/libs_$*.txt)" CRAG_LIB=$@.tmp \
	  $(RUN_TCL) flow/lib/abstract.tcl > $(BANK_VIEWS)/$*.log 2>&1 || { grep -v '^\[INFO' $(BANK_VIEWS)/$*.log | tail -30; exit 1; }
	grep '^VIEW\|^note' $(BANK_VIEWS)/$*.log
	mv $@.tmp $@

# The top's flow reads the LEF and the slow view under these names
BANK_ABSTRACT := $(BUILD)/crag_bank/crag_bank.lef $(BUILD)/crag_bank/crag_bank.lib

$(BUILD)/crag_bank/crag_bank.lef: $(CRAG_BANK_LEF)
	cp $< $@

$(BUILD)/crag_bank/crag_bank.lib: $(CRAG_BANK_LIB)
	cp $< $@

.PHONY: crag_bank-views crag_bank-abstract
crag_bank-views:    $(CRAG_BANK_LEF) $(CRAG_BANK_LIB) $(CRAG_BANK_TYPICAL_LIB) $(CRAG_BANK_FAST_LIB)
crag_bank-abstract: $(BANK_ABSTRACT) crag_bank-views

# ==============================================================
# Top level
# ==============================================================
# The bank's routed GDS is merged into the top's.
BANK_GDS := $(crag_bank_RESULTS)/6_final.gds

# The top's flow runs on eight threads, pinned like the bank's four.
TOP_CORES := 8

$(eval $(call level_stages,crag_tpf,$(CRAG_TOP_FILES),\
  NUM_CORES=$(TOP_CORES) \
  CRAG_BANK_LEF=$(BUILD)/crag_bank/crag_bank.lef CRAG_BANK_LIB=$(BUILD)/crag_bank/crag_bank.lib \
  CRAG_BANK_FAST_LIB=$(CRAG_BANK_FAST_LIB) CRAG_BANK_GDS=$(BANK_GDS),\
  $(BANK_ABSTRACT) $(CRAG_BANK_FAST_LIB),$(BUILD)/crag_bank/outline.args,$(BANK_GDS),,5_7_swap.odb))

# The top's flow reads flow.sdc, which sources ports.sdc. The mode
# files are sign-off's alone, so they stay out of the stamps, as the
# bank's view SDC does.
crag_tpf_SDC := $(filter %/flow.sdc %/ports.sdc,$(crag_tpf_SDC))

# The top's detailed route and its repair rounds run again when
# their own settings change (detail_route.mk, route_eco.tcl).
$(crag_tpf_RESULTS)/5_route.odb: $(crag_tpf_STAMPS)/route.sha

$(crag_tpf_STAMPS)/route.sha: $(crag_tpf_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(crag_tpf_RESULTS)/5_1_grt.odb $(addprefix $(crag_tpf_FLOW)/,detail_route.mk route_eco.tcl),)

# Nets that the detailed router leaves with violations are routed
# again, with every other wire held (route_fix.tcl). In top-route-12
# the router's seven passes left 15 violations on the trunk net
# clk_branch_mid_1 and two signal nets, one a short that failed lvs.
$(crag_tpf_STAMPS)/route_fix.sha: $(crag_tpf_RESULTS)/5_route.odb FORCE
	$(call stamp,$(crag_tpf_RESULTS)/5_route.odb $(addprefix $(crag_tpf_FLOW)/,route_fix.tcl route_eco.tcl),)

$(crag_tpf_RESULTS)/5_5_fix.odb: $(crag_tpf_STAMPS)/route_fix.sha
	$(call flow_guard,crag_tpf)
	rm -f $(crag_tpf_RESULTS)/5_5_* $(crag_tpf_RESULTS)/6_*
	$(crag_tpf_ORFS) run RUN_SCRIPT=$(crag_tpf_FLOW)/route_fix.tcl RUN_LOG_NAME_STEM=5_5_fix
	test -s $@

# ==============================================================
# Top repair after routing
# ==============================================================
# 5_6_eco.odb is the routed top (after the route fix) repaired on its
# extracted wires, with only the nets that changed routed again and
# the clock trunk held at its drawn width (eco.tcl); the final stage
# reads it. In run eco-10, before that hold, the nets that it routed
# again came 0.032 um from the 0.16 um trunk (133 markers in
# sign-off's routing check); rerun with it on the same top (eco-10b),
# sign-off's routing check passed.
# Each extraction runs in a session of its own, because the router
# reads an extracted database as if every net were shorted. eco.tcl
# repairs and writes the database to route; eco_route.tcl routes it,
# and stops when the router still leaves violations after its fix
# rounds. After a DRT-1231 it stops with 5_6_eco_restart written, and
# a new session routes the same database again, the nets of the pins
# named so far taken off first (the script bounds the restarts).
# eco_check.tcl stops when the repaired top times worse than the
# routed one.
$(crag_tpf_STAMPS)/eco.sha: $(crag_tpf_RESULTS)/5_5_fix.odb $(BANK_ABSTRACT) $(CRAG_BANK_FAST_LIB) FORCE
	$(call stamp,$(crag_tpf_RESULTS)/5_5_fix.odb $(crag_tpf_SDC) $(BANK_ABSTRACT) $(CRAG_BANK_FAST_LIB) $(addprefix $(crag_tpf_FLOW)/,eco.mk \
	  detail_route.mk route.tcl extract.tcl eco.tcl eco_route.tcl eco_timing.tcl eco_check.tcl route_eco.tcl cut_spacing.tcl \
	  clock_balance.tcl),)

$(crag_tpf_RESULTS)/5_6_eco.odb: $(crag_tpf_STAMPS)/eco.sha
	$(call flow_guard,crag_tpf)
	rm -f $(crag_tpf_RESULTS)/5_6_* $(crag_tpf_RESULTS)/6_*
	# eco_check.tcl reads every route session's log, and the route's
	# violation reports: none may be left from an earlier run
	rm -f $(crag_tpf_WORK)/logs/asap7/crag_tpf/base/5_6_eco_route_*.log \
	      $(crag_tpf_WORK)/reports/asap7/crag_tpf/base/5_6_eco_*drc.rpt
	$(crag_tpf_ORFS) CRAG_EXTRACT_DB=5_5_fix.odb CRAG_EXTRACT_SPEF=5_6_eco_routed.spef \
	  run RUN_SCRIPT=$(crag_tpf_FLOW)/extract.tcl RUN_LOG_NAME_STEM=5_6_extract_routed
	$(crag_tpf_ORFS) run RUN_SCRIPT=$(crag_tpf_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_6_eco
	attempt=0; \
	until rm -f $(crag_tpf_RESULTS)/5_6_eco_restart; \
	      $(crag_tpf_ORFS) run RUN_SCRIPT=$(crag_tpf_FLOW)/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route_$$attempt; do \
	  test -e $(crag_tpf_RESULTS)/5_6_eco_restart || exit 1; \
	  attempt=$$((attempt + 1)); \
	done
	$(crag_tpf_ORFS) CRAG_EXTRACT_DB=5_6_eco_unchecked.odb CRAG_EXTRACT_SPEF=5_6_eco.spef \
	  run RUN_SCRIPT=$(crag_tpf_FLOW)/extract.tcl RUN_LOG_NAME_STEM=5_6_extract_eco
	$(crag_tpf_ORFS) run RUN_SCRIPT=$(crag_tpf_FLOW)/eco_check.tcl RUN_LOG_NAME_STEM=5_6_eco_check
	mv $(crag_tpf_RESULTS)/5_6_eco_unchecked.odb $@

.PHONY: crag_tpf-eco
crag_tpf-eco: $(crag_tpf_RESULTS)/5_6_eco.odb

# Setup left after the repair's own route is repaired by threshold
# swaps alone, on the repair's extraction (swap.tcl); the final stage
# reads the result. In the clean run of 2226111 the nets that the
# repair routed again left u_regs/bank_read_q[8] at -18.6 ps.
# The stage judges port paths at sign-off's reference register and at
# flat timing's, which the flat reference measures first on the
# repair's netlist and extraction with the bank's final ones, one sta
# session a corner (flat_reference.tcl). The top's registers must have
# the same mean clock there as in the swap session within
# CRAG_FLAT_REFERENCE_TOLERANCE ps. In top-route-17, judged at
# sign-off's alone, flat timing missed setup by 1.1 ps at SS on one
# input path.
CRAG_FLAT_REFERENCE_TOLERANCE = 2
FLAT_REFERENCE_INPUTS = $(crag_tpf_RESULTS)/5_6_eco.odb $(crag_tpf_RESULTS)/5_6_eco.spef \
                        $(crag_bank_RESULTS)/6_final.v $(crag_bank_RESULTS)/6_final.spef \
                        $(crag_tpf_WORK)/libs_slow.txt $(crag_tpf_WORK)/libs_fast.txt constraints/crag_tpf/func.sdc \
                        $(addprefix $(crag_tpf_FLOW)/,flat_netlist.tcl flat_reference.tcl)

$(crag_tpf_STAMPS)/flat_reference.sha: $(crag_tpf_RESULTS)/5_6_eco.odb $(BANK_GDS) \
                                       $(crag_tpf_WORK)/libs_slow.txt $(crag_tpf_WORK)/libs_fast.txt FORCE
	$(call stamp,$(FLAT_REFERENCE_INPUTS),)

$(crag_tpf_RESULTS)/5_6_flat_reference.txt: $(crag_tpf_STAMPS)/flat_reference.sha
	$(call flow_guard,crag_tpf)
	rm -f $@ $(crag_tpf_RESULTS)/5_6_eco.v
	$(crag_tpf_ORFS) run RUN_SCRIPT=$(crag_tpf_FLOW)/flat_netlist.tcl RUN_LOG_NAME_STEM=5_6_flat_netlist
	for corner in slow fast; do \
	  $(SESSION) CRAG_CORNER=$$corner CRAG_LIBS="$$(cat $(crag_tpf_WORK)/libs_$$corner.txt)" \
	    CRAG_TOP_NETLIST=$(crag_tpf_RESULTS)/5_6_eco.v CRAG_TOP_SPEF=$(crag_tpf_RESULTS)/5_6_eco.spef \
	    CRAG_BANK_NETLIST=$(crag_bank_RESULTS)/6_final.v CRAG_BANK_SPEF=$(crag_bank_RESULTS)/6_final.spef \
	    CRAG_SDC=constraints/crag_tpf/func.sdc \
	    sta -no_init -no_splash -threads $(SESSION_THREADS) -exit flow/crag_tpf/flat_reference.tcl \
	    > $(crag_tpf_WORK)/logs/asap7/crag_tpf/base/5_6_flat_reference_$$corner.log 2>&1 || \
	    { tail -5 $(crag_tpf_WORK)/logs/asap7/crag_tpf/base/5_6_flat_reference_$$corner.log; exit 1; }; \
	  grep '^FLAT ' $(crag_tpf_WORK)/logs/asap7/crag_tpf/base/5_6_flat_reference_$$corner.log >> $@.tmp || exit 1; \
	done
	mv $@.tmp $@

.PHONY: crag_tpf-flat-reference
crag_tpf-flat-reference: $(crag_tpf_RESULTS)/5_6_flat_reference.txt

$(crag_tpf_STAMPS)/swap.sha: $(crag_tpf_RESULTS)/5_6_eco.odb $(crag_tpf_RESULTS)/5_6_flat_reference.txt FORCE
	$(call stamp,$(crag_tpf_RESULTS)/5_6_eco.odb $(crag_tpf_RESULTS)/5_6_flat_reference.txt $(crag_tpf_SDC) \
	  $(addprefix $(crag_tpf_FLOW)/,eco.mk swap.tcl eco_timing.tcl port_offsets.tcl),CRAG_FLAT_REFERENCE_TOLERANCE=$(CRAG_FLAT_REFERENCE_TOLERANCE))

$(crag_tpf_RESULTS)/5_7_swap.odb: $(crag_tpf_STAMPS)/swap.sha
	$(call flow_guard,crag_tpf)
	rm -f $(crag_tpf_RESULTS)/5_7_* $(crag_tpf_RESULTS)/6_*
	$(crag_tpf_ORFS) CRAG_FLAT_REFERENCE=$(crag_tpf_RESULTS)/5_6_flat_reference.txt \
	  CRAG_FLAT_REFERENCE_TOLERANCE=$(CRAG_FLAT_REFERENCE_TOLERANCE) \
	  run RUN_SCRIPT=$(crag_tpf_FLOW)/swap.tcl RUN_LOG_NAME_STEM=5_7_swap
	test -s $@

# Liberty files of each corner, for the top's own sessions
$(crag_tpf_WORK)/libs_%.txt: $(crag_tpf_RESULTS)/1_synth.odb
	$(crag_tpf_ORFS) print-$(shell echo $* | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p' > $@

# Clock arrival at the bank pins and the top's registers, one
# session a corner: after the tree, or routed with its parasitics
TOP_CLOCK_REPORT = $(SESSION) CRAG_DB=$(2) CRAG_SPEF=$(3) CRAG_SDC=constraints/crag_tpf/flow.sdc \
                   CRAG_LIBS="$$(cat $(crag_tpf_WORK)/libs_$(1).txt)" CRAG_CORNER=$(1) \
                   $(RUN_TCL) flow/crag_tpf/clock_report.tcl 2>&1 | grep '^CLOCK'

# Wires longer than 200 um: guide and routed length by layer, and
# extracted against estimated delay (flow report, not a check)
.PHONY: crag_tpf-long-nets
crag_tpf-long-nets: $(crag_tpf_RESULTS)/6_final.gds $(crag_tpf_WORK)/libs_slow.txt
	mkdir -p $(crag_tpf_WORK)/reports
	$(SESSION) LONG_NETS_LIBS="$$(cat $(crag_tpf_WORK)/libs_slow.txt)" \
	  LONG_NETS_SDC=$(crag_tpf_RESULTS)/5_1_grt.sdc LONG_NETS_GRT_ODB=$(crag_tpf_RESULTS)/5_1_grt.odb \
	  LONG_NETS_GUIDES=$(crag_tpf_RESULTS)/route.guide LONG_NETS_ODB=$(crag_tpf_RESULTS)/6_final.odb \
	  LONG_NETS_SPEF=$(crag_tpf_RESULTS)/6_final.spef LONG_NETS_OUT=$(crag_tpf_WORK)/reports/long_nets.csv \
	  $(RUN_TCL) flow/lib/long_nets.tcl 2>&1 | tee $(crag_tpf_WORK)/reports/long_nets.log

# Static drop of sign-off's last top run split by grid segment
.PHONY: crag_tpf-ir-segments
crag_tpf-ir-segments:
	$(PYTHON) scripts/ir_segments.py build/signoff/crag_tpf/ir $(crag_tpf_WORK)/reports/ir VDD VSS

.PHONY: crag_tpf-clock crag_tpf-clock-final
crag_tpf-clock: $(crag_tpf_RESULTS)/4_cts.odb $(crag_tpf_WORK)/libs_slow.txt $(crag_tpf_WORK)/libs_fast.txt
	mkdir -p $(crag_tpf_WORK)/reports
	{ $(call TOP_CLOCK_REPORT,slow,$<,) && $(call TOP_CLOCK_REPORT,fast,$<,); } | tee $(crag_tpf_WORK)/reports/clock_cts.rpt

crag_tpf-clock-final: $(crag_tpf_RESULTS)/6_final.gds $(crag_tpf_WORK)/libs_slow.txt $(crag_tpf_WORK)/libs_fast.txt
	mkdir -p $(crag_tpf_WORK)/reports
	{ $(call TOP_CLOCK_REPORT,slow,$(crag_tpf_RESULTS)/6_final.odb,$(crag_tpf_RESULTS)/6_final.spef) && \
	  $(call TOP_CLOCK_REPORT,fast,$(crag_tpf_RESULTS)/6_final.odb,$(crag_tpf_RESULTS)/6_final.spef); } \
	  | tee $(crag_tpf_WORK)/reports/clock_final.rpt

# Layout pictures of the placed and the routed top
TOP_PICTURE = $(SESSION) QT_QPA_PLATFORM=offscreen CRAG_DB=$(1) CRAG_PICTURE=$(2) CRAG_RESOLUTION=0.5 \
              $(RUN_TCL) flow/crag_tpf/picture.tcl

.PHONY: crag_tpf-picture
crag_tpf-picture: $(crag_tpf_RESULTS)/3_place.odb $(crag_tpf_RESULTS)/6_final.gds
	$(call TOP_PICTURE,$(crag_tpf_RESULTS)/3_place.odb,$(crag_tpf_WORK)/crag_tpf_placed.png)
	$(call TOP_PICTURE,$(crag_tpf_RESULTS)/6_final.odb,$(crag_tpf_WORK)/crag_tpf_routed.png)

# ==============================================================
# Floorplan and scan targets
# ==============================================================
FLOORPLAN_CHECK = $(SESSION) CRAG_LEVEL=$(1) CRAG_DB=$(BUILD)/$(1)/results/asap7/$(1)/base/3_place.odb \
                  CRAG_SETTINGS=$(2) CRAG_FLOW_SETTINGS=flow/$(1)/floorplan.mk \
                  $(RUN_TCL) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-top check-floorplan-case check-place-case
check-floorplan: $(crag_bank_RESULTS)/3_place.odb
	$(call FLOORPLAN_CHECK,crag_bank,flow/crag_bank/settings.tcl) > $(crag_bank_WORK)/floorplan_check.log 2>&1 \
	  || { grep -v '^\[INFO' $(crag_bank_WORK)/floorplan_check.log | tail -30; exit 1; }
	grep '^FLOORPLAN' $(crag_bank_WORK)/floorplan_check.log

check-floorplan-top: $(crag_tpf_RESULTS)/3_place.odb
	$(call FLOORPLAN_CHECK,crag_tpf,flow/crag_tpf/settings.tcl) > $(crag_tpf_WORK)/floorplan_check.log 2>&1 \
	  || { grep -v '^\[INFO' $(crag_tpf_WORK)/floorplan_check.log | tail -30; exit 1; }
	grep '^FLOORPLAN' $(crag_tpf_WORK)/floorplan_check.log

# Bad inputs kept in tests/cases: each check must fail on its own
# case, and on the rule that the case breaks.
check-floorplan-case: $(crag_bank_RESULTS)/3_place.odb
	! ( $(call FLOORPLAN_CHECK,crag_bank,tests/cases/crag_bank_rotated_settings.tcl) \
	  > $(BUILD)/crag_bank/floorplan_case.log 2>&1 )
	grep '^FLOORPLAN macro_orientation *FAIL' $(BUILD)/crag_bank/floorplan_case.log

check-place-case: $(crag_bank_RESULTS)/3_place.odb $(crag_bank_WORK)/libs.txt
	! ( $(SESSION) CRAG_DB=$(crag_bank_RESULTS)/3_place.odb CRAG_SDC=tests/cases/crag_bank_unmatched.sdc \
	  CRAG_LIBS="$$(cat $(crag_bank_WORK)/libs.txt)" CRAG_REPORTS=$(BUILD)/crag_bank/case_reports \
	  $(RUN_TCL) flow/lib/check_place.tcl > $(BUILD)/crag_bank/place_case.log 2>&1 )
	grep '^CHECK sdc_names *FAIL' $(BUILD)/crag_bank/place_case.log

# ==============================================================
# Continuous integration
# ==============================================================
.PHONY: ci-flow ci-cases ci-early-bank ci-early-top ci-sram-derate

ci-flow: crag_bank-check check-floorplan ci-sram-derate

ci-cases: check-floorplan-case check-place-case check-pin-table-case

# The SRAM check derates at every corner, and their case, on the
# placed bank
ci-sram-derate: $(crag_bank_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-sram-derate check-sram-derate-case CHECK_BANK_DB=$(abspath $<)

# The bank's run shares the CI lane with other recipes, so it takes
# one core. The top's runs alone and takes the lane.
ci-early-bank: $(crag_bank_RESULTS)/3_place.odb
	signoff run signoff/crag_bank.toml --early $(crag_bank_RESULTS)/3_place.odb -j 1

ci-early-top: $(crag_tpf_RESULTS)/1_synth.odb crag_bank-views
	signoff run signoff/crag_tpf.toml --early $(crag_tpf_RESULTS)/1_2_yosys.v -j $(SIM_JOBS)

# ==============================================================
# Congestion estimate
# ==============================================================
# Global routing of the placed bank, for the run table; the flow
# itself stops at placement.
.PHONY: crag_bank-congestion
crag_bank-congestion: $(crag_bank_RESULTS)/3_place.odb $(crag_bank_WORK)/libs.txt
	mkdir -p $(crag_bank_WORK)/reports
	$(SESSION) CRAG_DB=$(crag_bank_RESULTS)/3_place.odb CRAG_LIBS="$$(cat $(crag_bank_WORK)/libs.txt)" \
	  CRAG_MIN_LAYER=M2 CRAG_TOP_LAYER=M5 CRAG_REPORTS=$(crag_bank_WORK)/reports \
	  $(RUN_TCL) flow/lib/route_estimate.tcl 2>&1 | tee $(crag_bank_WORK)/congestion.log | { grep "GRT-0115\|Total\|^M[2-5] \|overflow" || true; }

# ==============================================================
# Layout picture
# ==============================================================
.PHONY: crag_bank-picture
crag_bank-picture: $(crag_bank_RESULTS)/3_place.odb
	$(SESSION) QT_QPA_PLATFORM=offscreen CRAG_DB=$(crag_bank_RESULTS)/3_place.odb \
	  CRAG_PICTURE=$(crag_bank_WORK)/crag_bank_placed.png CRAG_RESOLUTION=0.4 \
	  $(RUN_TCL) flow/lib/picture.tcl

.PHONY: crag_bank-picture-routed
crag_bank-picture-routed: $(crag_bank_RESULTS)/6_final.gds
	$(SESSION) QT_QPA_PLATFORM=offscreen CRAG_DB=$(crag_bank_RESULTS)/6_final.odb \
	  CRAG_PICTURE=$(crag_bank_WORK)/crag_bank_routed.png CRAG_RESOLUTION=0.2 \
	  $(RUN_TCL) flow/lib/picture.tcl
