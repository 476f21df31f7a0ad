# Reset-domain crossings of the synthesized netlist
#
# Use from the repository root after make synth:
#   make -f flow/resets.mk reset-crossings reset-crossings-cases

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

RESETS_BUILD   := build/resets
RESETS_NETLIST ?= build/device/rbm_top.json
RESETS_CHECK   := python3 -u tools/check_reset_crossings.py
RESETS_CELLS   := rtl/cells/fpga/cell_sync.sv rtl/common/reset_sync.sv
RESETS_WAIVERS := doc/clocks.rst

.PHONY: reset-crossings reset-crossings-cases

# Check the design against the waivers of doc/clocks.rst. The report lists
# every element of each crossing, so only its summary lines go to the log.
reset-crossings:
	mkdir -p $(RESETS_BUILD)
	$(RESETS_CHECK) --waivers $(RESETS_WAIVERS) $(RESETS_NETLIST) > $(RESETS_BUILD)/design.txt; status=$$?; \
	  grep -E "^(resets|FAIL|PASS|WAIVED|    reason)" $(RESETS_BUILD)/design.txt; \
	  echo "reset-crossings: full report in $(RESETS_BUILD)/design.txt"; exit $$status

# Run every planted case of tests/cases/reset_crossings.txt. The check must end
# with the listed status and print every listed line, and a line of an edit of
# the design or of its waivers must be missing from the report of the unedited
# design. A small design takes the waivers of its own .rst file, if it has one.
RESETS_CASES := tests/cases/reset_crossings.txt

reset-crossings-cases:
	mkdir -p $(RESETS_BUILD)
	$(RESETS_CHECK) --waivers $(RESETS_WAIVERS) $(RESETS_NETLIST) > $(RESETS_BUILD)/baseline.txt; \
	  status=$$?; test $$status -le 1 || { cat $(RESETS_BUILD)/baseline.txt; exit 1; }
	@missed=0; \
	while IFS=$$'\t' read -r plant expected patterns; do \
	  name=$${plant%%.*}; \
	  echo "reset-crossings-cases: $$plant"; \
	  netlist=$(RESETS_BUILD)/$$name.json; waivers=$(RESETS_WAIVERS); \
	  case $$plant in \
	    *.sv) baseline=/dev/null; waivers=tests/cases/$$name.rst; \
	          env TMPDIR=/tmp yosys -q -l $(RESETS_BUILD)/$$name.log -p "read_slang -DSYNTHESIS \
	            $(RESETS_CELLS) tests/cases/$$plant --top $$name; \
	            synth_ecp5 -nowidelut -top $$name -json $(RESETS_BUILD)/$$name.json" > /dev/null 2>&1;; \
	    *.ys) baseline=$(RESETS_BUILD)/baseline.txt; \
	          env TMPDIR=/tmp yosys -q -l $(RESETS_BUILD)/$$name.log -p "read_json $(RESETS_NETLIST); \
	            script tests/cases/$$plant; write_json $(RESETS_BUILD)/$$name.json" > /dev/null 2>&1;; \
	    *.rst.sed) baseline=$(RESETS_BUILD)/baseline.txt; netlist=$(RESETS_NETLIST); \
	               waivers=$(RESETS_BUILD)/$$name.rst; \
	               sed -f tests/cases/$$plant $(RESETS_WAIVERS) > $$waivers \
	                 && ! cmp -s $(RESETS_WAIVERS) $$waivers;; \
	    *.sed) baseline=$(RESETS_BUILD)/baseline.txt; \
	           sed -f tests/cases/$$plant $(RESETS_NETLIST) > $(RESETS_BUILD)/$$name.json \
	             && ! cmp -s $(RESETS_NETLIST) $(RESETS_BUILD)/$$name.json;; \
	    *) false;; \
	  esac || { echo "MISSED: $$plant could not be made"; missed=$$((missed + 1)); continue; }; \
	  test -f $$waivers || waivers=; \
	  $(RESETS_CHECK) $${waivers:+--waivers $$waivers} $$netlist > $(RESETS_BUILD)/$$name.txt; status=$$?; \
	  rm -f $(RESETS_BUILD)/$$name.json; \
	  test $$status -eq $$expected || { echo "MISSED: $$plant ended the check with $$status, not $$expected"; \
	                                    missed=$$((missed + 1)); continue; }; \
	  IFS=$$'\t' read -ra lines <<< "$$patterns"; \
	  for pattern in "$${lines[@]}"; do \
	    if grep -qE "$$pattern" $(RESETS_BUILD)/$$name.txt && ! grep -qE "$$pattern" $$baseline; then \
	      echo "caught: $$(grep -m1 -E "$$pattern" $(RESETS_BUILD)/$$name.txt | cut -c1-160)"; \
	    else \
	      echo "MISSED: no new line matches '$$pattern'"; missed=$$((missed + 1)); \
	    fi; \
	  done; \
	done < <(grep -v '^#' $(RESETS_CASES)); \
	if [ $$missed -ne 0 ]; then echo "FAIL: $$missed planted reset crossing lines missed"; exit 1; fi; \
	echo "PASS: every planted reset crossing case gave its result"
