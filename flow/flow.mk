# --------------------------------------------------------------
# flow.mk   Place-and-route stages of the bank and the top
# --------------------------------------------------------------

CRAG_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD      := $(CRAG_ROOT)/build
FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad
PYTHON     ?= python3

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

ORFS = cd $(CRAG_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       CRAG_ROOT=$(CRAG_ROOT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

SESSION = cd $(CRAG_ROOT) && env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
RUN_TCL = $(OPENROAD) -exit -no_splash -threads $(NUM_CORES)

# ==============================================================
# Stages of one level
# ==============================================================
# $(1) level, $(2) RTL files, $(3) extra ORFS arguments,
# $(4) extra synthesis inputs, $(5) extra outline inputs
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

# Floorplan: macros, pins, scan flops, taps and power grid
$$($(1)_STAMPS)/floorplan.sha: $$($(1)_WORK)/outline.args FORCE
	$$(call stamp,$$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_synth.sdc $$($(1)_WORK)/outline.args \
	  $$(addprefix $$($(1)_FLOW)/,floorplan.mk settings.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl) \
	  $(addprefix $(CRAG_ROOT)/flow/lib/,floorplan.tcl scan.tcl),$(DONT_USE))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_STAMPS)/floorplan.sha
	rm -f $$($(1)_RESULTS)/2_*
	$$($(1)_ORFS) do-floorplan

# Placement with timing repair
$$($(1)_STAMPS)/place.sha: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	$$(call stamp,$$($(1)_RESULTS)/2_floorplan.odb $$(addprefix $$($(1)_FLOW)/,place.mk stitch.tcl) \
	  $(addprefix $(CRAG_ROOT)/flow/lib/,scan.tcl connect.tcl),$(DONT_USE))

$$($(1)_RESULTS)/3_place.odb: $$($(1)_STAMPS)/place.sha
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

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-check
$(1)-synth:     $$($(1)_WORK)/outline.args
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place:     $$($(1)_RESULTS)/3_place.odb
$(1)-check:     $$($(1)_WORK)/place_check.log
endef

# ==============================================================
# Bank partition
# ==============================================================
$(eval $(call level_stages,crag_bank,$(CRAG_BANK_FILES),,,))

# Abstract for the top: LEF and timing model of the placed bank
BANK_ABSTRACT := $(BUILD)/crag_bank/crag_bank.lef $(BUILD)/crag_bank/crag_bank.lib

$(BANK_ABSTRACT) &: $(crag_bank_RESULTS)/3_place.odb $(crag_bank_WORK)/libs.txt
	$(SESSION) CRAG_DB=$(crag_bank_RESULTS)/3_place.odb CRAG_SDC=constraints/crag_bank/flow.sdc \
	  CRAG_LIBS="$$(cat $(crag_bank_WORK)/libs.txt)" CRAG_OUT=$(crag_bank_WORK) \
	  $(RUN_TCL) flow/lib/abstract.tcl 2>&1 | tee $(crag_bank_WORK)/abstract.log

.PHONY: crag_bank-abstract
crag_bank-abstract: $(BANK_ABSTRACT)

# ==============================================================
# Top level
# ==============================================================
$(eval $(call level_stages,crag_tpf,$(CRAG_TOP_FILES),\
  CRAG_BANK_LEF=$(BUILD)/crag_bank/crag_bank.lef CRAG_BANK_LIB=$(BUILD)/crag_bank/crag_bank.lib,\
  $(BANK_ABSTRACT),$(BUILD)/crag_bank/outline.args))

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
.PHONY: ci-flow ci-cases ci-early-bank ci-early-top

ci-flow: crag_bank-check check-floorplan

ci-cases: check-floorplan-case check-place-case

ci-early-bank: $(crag_bank_RESULTS)/3_place.odb
	signoff run signoff/crag_bank.toml --early $(crag_bank_RESULTS)/3_place.odb

ci-early-top: $(crag_tpf_RESULTS)/1_synth.odb
	signoff run signoff/crag_tpf.toml --early $(crag_tpf_RESULTS)/1_2_yosys.v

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
