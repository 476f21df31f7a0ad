# Receive buffer manager prototype

.PHONY: test lint ref-test unit top-smoke top-compare soak soak-release synth pack pins mutants hold-cases \
        release pnr timing bitstream crossings checks units ooc model rates coverage netlist-smoke \
        four-state release-tools ram-order handoff top-random-reset sw cosim cosim-long reset-crossings clean

# Continuous integration set, about twenty minutes. The longest stages come first, because make
# starts the prerequisites in this order as job slots free up.
test: mutants top-smoke cosim handoff unit synth top-random-reset top-compare sw soak ref-test lint pack \
      pins hold-cases ram-order reset-crossings
	@echo "test: every CI stage passed"

# Keep apart the stages that share a build, so that the set can run in parallel
top-compare: top-smoke
pack: synth
reset-crossings: synth

lint:
	$(MAKE) -f flow/block.mk block-lint
	$(MAKE) -f flow/lint.mk design-lint

ref-test:
	$(MAKE) -f flow/top.mk top-ref top-models

unit:
	$(MAKE) -f flow/unit.mk unit
	$(MAKE) -f flow/memory_test.mk memory-test

top-smoke:
	$(MAKE) -f flow/top.mk top-smoke top-random-ram top-high_water top-high_water-negative \
		top-bridge_recovery top-bridge_recovery-negative top-clocks top-clocks-negative \
		top-stale_replay top-stale_replay-negative

top-compare:
	$(MAKE) -f flow/top.mk top-compare

soak:
	$(MAKE) -f flow/soak.mk soak-ci

synth:
	$(MAKE) -f flow/device.mk device-synth

pack:
	$(MAKE) -f flow/device.mk device-pack

# The pin plan against the device, then the board list against the pin plan, whose
# check must also fail on copies with one ball moved
PINS_BUILD := build/pins

pins:
	python3 tools/check_pins.py constraints/rbm_top.lpf
	python3 tools/board_pins.py --check
	mkdir -p $(PINS_BUILD)
	sed -f tests/cases/board_pins_edit.sed doc/board_pins.inc > $(PINS_BUILD)/board_pins.inc
	sed -f tests/cases/board_pins_edit.sed doc/board_pins.csv > $(PINS_BUILD)/board_pins.csv
	python3 tools/board_pins.py --check --inc $(PINS_BUILD)/board_pins.inc \
	  --csv $(PINS_BUILD)/board_pins.csv > $(PINS_BUILD)/edited.txt; test $$? -eq 1
	test $$(grep -c differs $(PINS_BUILD)/edited.txt) -eq 2
	@echo "pins: both edited copies of the board list were caught"

mutants:
	python3 tools/mutants.py run

# the 36-bit RAM tiles against Yosys's own mapping, and faults planted in a copy
ram-order:
	$(MAKE) -f flow/ram_order.mk ram-order

# the reset-domain crossings of the synthesized netlist, after the planted cases that the check must catch
reset-crossings:
	$(MAKE) -f flow/resets.mk reset-crossings-cases reset-crossings

# the hold check and the hold repair on their small routed cases
hold-cases:
	$(MAKE) -f flow/crossings.mk hold-check hold-repair

# the block's generic synthesis checks, hand-off tables and SDC, each with its planted faults
handoff:
	$(MAKE) -f flow/handoff.mk handoff

# the host programs, the library's unit tests with each check flipped, and the register list
# against the RTL decode
sw:
	$(MAKE) -f flow/sw.mk sw-build sw-test sw-registers

# Host programs against rbm-sim: the simulator's smoke and its planted fault, then the full-size
# co-simulation and the self-test against each board fault, whose negative runs pass every
# check before they give each a wrong value.
cosim:
	$(MAKE) -f flow/cosim.mk rbm-sim-smoke rbm-sim-smoke-negative cosim-negative cosim-selftest-negative

# the recovery co-simulation with a run per planted fault, the long run with the host-read rate,
# the self-test against every board fault, as in CI, and once over 4 MB of SDRAM
cosim-long:
	$(MAKE) -f flow/cosim.mk cosim-recovery cosim-recovery-negative cosim-release cosim-selftest-negative \
		cosim-selftest-long

# the smoke scenario from random flip-flop values, in a testbench build of its own, and an
# engine check failure planted at time zero and after the reset
top-random-reset:
	$(MAKE) -f flow/top.mk top-random-reset top-random-reset-plants

# Full-size runs, outside CI
release: release-tools pnr timing bitstream crossings checks units ooc rates soak-release coverage netlist-smoke \
         four-state model ram-order handoff pins cosim-long
	@echo "release: every full-size stage passed"

# name the missing tool and the package that brings it, before any stage runs
RELEASE_TOOLS := make:make python3:python3 cc:gcc c++:g++ rumur:rumur yosys:- nextpnr-ecp5:- \
                 ecppack:- verilator:- iverilog:-

release-tools:
	@missing=0; \
	for entry in $(RELEASE_TOOLS); do \
	  tool=$${entry%%:*}; package=$${entry#*:}; \
	  if ! command -v $$tool > /dev/null; then \
	    missing=$$((missing + 1)); \
	    if [ "$$package" = - ]; then echo "release: $$tool not found (see the README's tool versions)"; \
	    else echo "release: $$tool not found, install it with apt-get install $$package"; fi; \
	  fi; \
	done; \
	test $$missing -eq 0 && echo "release: every tool found"

pnr:
	$(MAKE) -f flow/device.mk device-pnr

timing: pnr
	$(MAKE) -f flow/device.mk device-timing

bitstream: pnr
	$(MAKE) -f flow/device.mk device-bitstream

crossings: pnr
	$(MAKE) -f flow/crossings.mk crossings-negative hold-check hold-repair io-check-negative

# every check of the unit tests and memory-test made to fail once
checks:
	$(MAKE) -f flow/unit.mk unit-break unit-model-cases-break
	$(MAKE) -f flow/memory_test.mk memory-test-negative

units: pnr
	$(MAKE) -f flow/device.mk device-units

# every unit out of context, a third faster than its clock; every stage runs even
# when an earlier one misses, and the target fails if any missed
OOC_STAGES := "engine.mk engine-ooc" "bank.mk bank-ooc fabric-ooc" "port.mk port-ooc" \
	"shell.mk shell-ooc" "memory.mk memory-ooc memory-ooc-seeds" "block.mk block-ooc"

ooc:
	@failed=0; \
	for stage in $(OOC_STAGES); do \
	  set -- $$stage; file=$$1; shift; \
	  $(MAKE) -f flow/$$file "$$@" || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "ooc: $$failed of 6 stages missed"; exit 1; }

model:
	$(MAKE) -f flow/model.mk model

rates:
	$(MAKE) -f flow/top.mk top-rate
	$(MAKE) -f flow/top.mk top-full_rate

soak-release:
	$(MAKE) -f flow/soak.mk soak-release

coverage:
	$(MAKE) -f flow/top.mk top-coverage

netlist-smoke:
	$(MAKE) -f flow/top.mk top-netlist-smoke top-netlist-negative

four-state:
	$(MAKE) -f flow/top.mk top-four-state

clean:
	rm -rf build/*
