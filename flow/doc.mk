# --------------------------------------------------------------
# doc.mk   Generated pin tables of the integration notes
# --------------------------------------------------------------

DOC_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DOC_PYTHON ?= python3
DOC_BUILD  := $(DOC_ROOT)/build/doc

# ==============================================================
# Pin tables
# ==============================================================
# The run names go into each table's first line, so they must
# follow the databases that the DEFs were written from.
PIN_TOP_DEF  ?= build/crag_tpf/results/asap7/crag_tpf/base/6_final.def
PIN_BANK_DEF ?= build/crag_bank/results/asap7/crag_bank/base/6_final.def
PIN_TOP_RUN  ?= top-route-17b
PIN_BANK_RUN ?= bank-route-9

.PHONY: doc-pins check-pin-table-case
doc-pins:
	cd $(DOC_ROOT) && $(DOC_PYTHON) scripts/pin_table.py $(PIN_TOP_DEF) doc/integration_pins.rst \
	  --run $(PIN_TOP_RUN) --title "Crag-TPF top pins by edge"
	cd $(DOC_ROOT) && $(DOC_PYTHON) scripts/pin_table.py $(PIN_BANK_DEF) doc/integration_pins_bank.rst \
	  --run $(PIN_BANK_RUN) --title "Crag-TPF bank pins by edge" \
	  --parent $(PIN_TOP_DEF) --parent-run $(PIN_TOP_RUN)

# ==============================================================
# Bad inputs
# ==============================================================
# The case DEF spells one pin's placement PLACD. Spelled right it
# must pass; as it stands, or without its DIEAREA or its PINS
# section, the script must fail on that fault and write nothing.
PIN_CASE     := $(DOC_BUILD)/pin_table_case
PIN_CASE_DEF := $(DOC_ROOT)/tests/cases/crag_tpf_pin_misspelled_placement.def
PIN_TABLE    := $(DOC_PYTHON) $(DOC_ROOT)/scripts/pin_table.py

check-pin-table-case:
	rm -rf $(PIN_CASE) && mkdir -p $(PIN_CASE)
	sed 's/+ PLACD /+ PLACED /' $(PIN_CASE_DEF) > $(PIN_CASE)/good.def
	$(PIN_TABLE) $(PIN_CASE)/good.def $(PIN_CASE)/good.rst --run case
	grep -q 'miss_addr\[2:0\]' $(PIN_CASE)/good.rst

	! $(PIN_TABLE) $(PIN_CASE_DEF) $(PIN_CASE)/unparsed.rst --run case 2> $(PIN_CASE)/unparsed.log
	grep "^ERROR .*pin miss_addr\[1\]: clause '+ PLACD" $(PIN_CASE)/unparsed.log
	test ! -e $(PIN_CASE)/unparsed.rst

	sed '/^DIEAREA/d' $(PIN_CASE)/good.def > $(PIN_CASE)/no_diearea.def
	! $(PIN_TABLE) $(PIN_CASE)/no_diearea.def $(PIN_CASE)/no_diearea.rst --run case 2> $(PIN_CASE)/no_diearea.log
	grep '^ERROR .*: no DIEAREA$$' $(PIN_CASE)/no_diearea.log
	test ! -e $(PIN_CASE)/no_diearea.rst

	sed '/^PINS/,/^END PINS/d' $(PIN_CASE)/good.def > $(PIN_CASE)/no_pins.def
	! $(PIN_TABLE) $(PIN_CASE)/no_pins.def $(PIN_CASE)/no_pins.rst --run case 2> $(PIN_CASE)/no_pins.log
	grep '^ERROR .*: no PINS section$$' $(PIN_CASE)/no_pins.log
	test ! -e $(PIN_CASE)/no_pins.rst
