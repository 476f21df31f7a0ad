# Hand-off package of the block

SHELL := /bin/bash

include flow/sources.mk

HANDOFF_BUILD  := build/handoff
HANDOFF_DESIGN := $(HANDOFF_BUILD)/design
HANDOFF_SOURCES := $(BLOCK_SOURCES) $(CELLS_GENERIC)
HANDOFF_SCRIPT := tools/handoff_synth.ys
HANDOFF_TABLES := doc/handoff_tables.inc
HANDOFF_SDC    := constraints/rbm_block.sdc
HANDOFF_SDC_FAULTS := tests/cases/handoff_sdc_faults.txt
HANDOFF_FAULTS := latch array primitive unreset

.PHONY: handoff handoff-synth handoff-check handoff-faults handoff-tables handoff-update handoff-sdc \
	$(addprefix handoff-fault-,$(HANDOFF_FAULTS))

handoff: handoff-check handoff-faults handoff-tables handoff-sdc
	@echo "handoff: PASS: synthesis checks, planted faults, tables and SDC"

# Generic synthesis

$(HANDOFF_DESIGN)/files.f: $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF_DESIGN)
	printf '%s\n' $(abspath $(HANDOFF_SOURCES)) > $@

# Yosys runs in the design folder, where the script finds files.f and leaves its reports.
$(HANDOFF_DESIGN)/netlist.json: $(HANDOFF_DESIGN)/files.f $(HANDOFF_SOURCES) $(HANDOFF_SCRIPT)
	@echo "handoff: generic synthesis of rbm"
	cd $(HANDOFF_DESIGN) && TMPDIR=/tmp yosys -q -l yosys.log -s $(CURDIR)/$(HANDOFF_SCRIPT) > /dev/null

handoff-synth: $(HANDOFF_DESIGN)/netlist.json

handoff-check: $(HANDOFF_DESIGN)/netlist.json
	python3 tools/handoff.py check $(HANDOFF_DESIGN)

# Planted faults

# Each fault is a sed script on a copy of rbm.sv, synthesized by the same script.
$(HANDOFF_BUILD)/fault_%/netlist.json: tests/cases/handoff_fault_%.sed $(HANDOFF_SOURCES) $(HANDOFF_SCRIPT)
	mkdir -p $(@D)
	sed -f $< rtl/block/rbm.sv > $(@D)/rbm.sv
	! cmp -s rtl/block/rbm.sv $(@D)/rbm.sv
	printf '%s\n' $(abspath $(filter-out rtl/block/rbm.sv,$(HANDOFF_SOURCES)) $(@D)/rbm.sv) > $(@D)/files.f
	@echo "handoff: generic synthesis with the planted fault $*"
	cd $(@D) && TMPDIR=/tmp yosys -q -l yosys.log -s $(CURDIR)/$(HANDOFF_SCRIPT) > /dev/null

# The unreset fault passes the three checks and must fail the table generator instead.
$(addprefix handoff-fault-,$(HANDOFF_FAULTS)): handoff-fault-%: $(HANDOFF_BUILD)/fault_%/netlist.json
	@message=$$(grep "^$*|" tests/cases/handoff_faults.txt | cut -d'|' -f2); \
	test -n "$$message" || { echo "handoff: no expected message for fault $*"; exit 1; }; \
	log=$(HANDOFF_BUILD)/fault_$*/check.log; \
	if [ $* = unreset ]; then \
	  python3 tools/handoff.py tables $(HANDOFF_BUILD)/fault_$* --document doc/handoff.rst \
	    --output $(HANDOFF_BUILD)/fault_$*/tables.inc --budget $(HANDOFF_BUILD)/fault_$*/budget.txt > $$log 2>&1; \
	else \
	  python3 tools/handoff.py check $(HANDOFF_BUILD)/fault_$* > $$log 2>&1; \
	fi; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -qF "$$message" $$log; then \
	  echo "caught $*: $$(grep -m1 -F "$$message" $$log)"; \
	else \
	  echo "MISSED $*: exit $$status, no '$$message' in $$log"; exit 1; \
	fi

handoff-faults: $(addprefix handoff-fault-,$(HANDOFF_FAULTS))
	@echo "handoff: every planted synthesis fault was caught"

# Generated tables

$(HANDOFF_BUILD)/handoff_tables.inc $(HANDOFF_BUILD)/budget.txt &: $(HANDOFF_DESIGN)/netlist.json tools/handoff.py \
		doc/handoff.rst
	python3 tools/handoff.py tables $(HANDOFF_DESIGN) --document doc/handoff.rst \
	  --output $(HANDOFF_BUILD)/handoff_tables.inc --budget $(HANDOFF_BUILD)/budget.txt

# The committed tables must match the generator, and a changed copy must not.
handoff-tables: $(HANDOFF_BUILD)/handoff_tables.inc
	@diff -u $(HANDOFF_TABLES) $< > $(HANDOFF_BUILD)/tables.diff \
	  || { cat $(HANDOFF_BUILD)/tables.diff; \
	       echo "handoff: FAIL: $(HANDOFF_TABLES) differs from the generator, run make -f flow/handoff.mk handoff-update"; \
	       exit 1; }
	@echo "handoff: $(HANDOFF_TABLES) matches the generator"
	@sed '0,/ levels/s/ levels/ level/' $(HANDOFF_TABLES) > $(HANDOFF_BUILD)/tables_changed.inc
	@if diff -q $(HANDOFF_BUILD)/tables_changed.inc $< > /dev/null; then \
	  echo "handoff: FAIL: the comparison did not see a changed copy"; exit 1; fi
	@echo "handoff: a changed copy of the tables is caught"

handoff-update: $(HANDOFF_BUILD)/handoff_tables.inc
	cp $< $(HANDOFF_TABLES)

# SDC

# Each planted case is a sed script on a copy of the SDC, which must change it.
handoff-sdc: $(HANDOFF_BUILD)/budget.txt
	python3 tools/check_sdc.py $(HANDOFF_SDC) $(HANDOFF_BUILD)/budget.txt
	@missed=0; cases=0; mkdir -p $(HANDOFF_BUILD)/sdc; \
	while IFS='|' read -r name script message; do \
	  cases=$$((cases + 1)); copy=$(HANDOFF_BUILD)/sdc/$$name.sdc; \
	  if ! sed -e "$$script" $(HANDOFF_SDC) > $$copy || cmp -s $(HANDOFF_SDC) $$copy; then \
	    echo "MISSED $$name: the script '$$script' does not change the SDC"; missed=$$((missed + 1)); continue; \
	  fi; \
	  python3 tools/check_sdc.py $$copy $(HANDOFF_BUILD)/budget.txt > $$copy.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qwF -- "$$message" $$copy.log; then \
	    echo "caught $$name: $$(grep -m1 -wF -- "$$message" $$copy.log)"; \
	  else \
	    echo "MISSED $$name: exit $$status, no '$$message' in $$copy.log"; missed=$$((missed + 1)); \
	  fi; \
	done < $(HANDOFF_SDC_FAULTS); \
	test $$cases -gt 0 || { echo "handoff: FAIL: no planted SDC fault in $(HANDOFF_SDC_FAULTS)"; exit 1; }; \
	test $$missed -eq 0 && echo "handoff: all $$cases planted SDC faults were caught"
