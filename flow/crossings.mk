# Clock crossing delays of a routed seed
#
# Use from the repository root:
#   make -f flow/crossings.mk crossings crossings-negative hold io SEED_DIR=build/device/seed1
# Without SEED_DIR the committed seed of the device build is checked.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

SEED            ?= 1
SEED_DIR        ?= build/device/seed$(SEED)
CROSSINGS_BUILD ?= build/crossings
CROSSINGS_LOG   := $(CROSSINGS_BUILD)/$(subst /,_,$(SEED_DIR)).txt
CROSSINGS_CHECK := python3 -u tools/check_crossings.py $(SEED_DIR)/report.json $(SEED_DIR)/routed.json \
                   --sdf $(SEED_DIR)/rbm_top.sdf

.PHONY: crossings crossings-negative hold hold-check hold-repair io io-limits io-cases io-pairing \
        io-check-negative

# Check every crossing of doc/clocks.rst against the routed delays
crossings: $(SEED_DIR)/rbm_top.sdf
	mkdir -p $(CROSSINGS_BUILD)
	$(CROSSINGS_CHECK) --clocks doc/clocks.rst | tee $(CROSSINGS_LOG)

# Plant faults in a copy of doc/clocks.rst. The check must fail with every
# message listed for them, and for no reason but a crossing problem (exit 1).
# Then give it the SDF of another seed, which it must refuse (exit 2).
CROSSINGS_FAULTS := tests/cases/crossings_faults
CROSSINGS_NEGATIVE_LOG := $(CROSSINGS_BUILD)/negative_$(subst /,_,$(SEED_DIR)).txt
CROSSINGS_OTHER_DIR ?= $(dir $(SEED_DIR))seed$(if $(filter %seed2,$(SEED_DIR)),1,2)
CROSSINGS_PAIRING_LOG := $(CROSSINGS_BUILD)/other_sdf_$(subst /,_,$(SEED_DIR)).txt

crossings-negative: $(SEED_DIR)/rbm_top.sdf
	mkdir -p $(CROSSINGS_BUILD)
	sed -f $(CROSSINGS_FAULTS).sed doc/clocks.rst > $(CROSSINGS_BUILD)/clocks_faults.rst
	$(CROSSINGS_CHECK) --clocks $(CROSSINGS_BUILD)/clocks_faults.rst > $(CROSSINGS_NEGATIVE_LOG); \
	  status=$$?; test $$status -eq 1 || { echo "FAIL: the check ended with $$status, not 1"; exit 1; }
	@missed=0; \
	while read -r pattern; do \
	  if grep -qE "$$pattern" $(CROSSINGS_NEGATIVE_LOG); then \
	    echo "caught: $$(grep -m1 -E "$$pattern" $(CROSSINGS_NEGATIVE_LOG))"; \
	  else \
	    echo "MISSED: no line matches '$$pattern'"; missed=$$((missed + 1)); \
	  fi; \
	done < <(grep -v '^#' $(CROSSINGS_FAULTS).txt); \
	if [ $$missed -ne 0 ]; then echo "FAIL: $$missed planted faults missed"; exit 1; fi; \
	echo "PASS: every planted crossing fault failed the check"
	@echo "crossings-negative: SDF of $(CROSSINGS_OTHER_DIR)"
	python3 -u tools/check_crossings.py $(SEED_DIR)/report.json $(SEED_DIR)/routed.json \
	  --sdf $(CROSSINGS_OTHER_DIR)/rbm_top.sdf > $(CROSSINGS_PAIRING_LOG); \
	  status=$$?; tail -1 $(CROSSINGS_PAIRING_LOG); \
	  test $$status -eq 2 || { echo "FAIL: the check ended with $$status, not 2"; exit 1; }
	@grep -q "^FAIL: cannot run: the SDF and the report differ at " $(CROSSINGS_PAIRING_LOG) \
	  || { echo "FAIL: the check did not refuse the SDF of $(CROSSINGS_OTHER_DIR)"; exit 1; }
	@echo "PASS: the check refused the SDF of another seed"

# Check hold on the seed's SDF. A seed routed before flow/pnr.sh wrote the SDF,
# or routed again since, gets one by loading its routed netlist back into
# nextpnr (about 80 s and 2.7 GB).
HOLD_LOG   := $(CROSSINGS_BUILD)/hold_$(subst /,_,$(SEED_DIR)).txt
HOLD_CHECK := python3 -u tools/check_hold.py

$(SEED_DIR)/rbm_top.sdf: $(SEED_DIR)/routed.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(SEED_DIR)/routed.json \
	  --no-pack --no-place --no-route --sdf $@ --log $(SEED_DIR)/sdf.log --quiet

hold: $(SEED_DIR)/rbm_top.sdf
	mkdir -p $(CROSSINGS_BUILD)
	$(HOLD_CHECK) $(SEED_DIR)/rbm_top.sdf $(SEED_DIR)/routed.json --clocks doc/clocks.rst \
	  | tee $(HOLD_LOG)

# Route a case that misses hold by about 3 ns: a register on the pin clock feeds,
# over one short net, a register whose clock passes eight LUTs. nextpnr 0.11.1
# passes it, because it adds the delay between two related clocks with the wrong
# sign. The target passes only if the hold check fails with a violation at the
# capture register (exit 1, not 2 for a check that cannot run).
HOLD_BUILD := $(CROSSINGS_BUILD)/hold
HOLD_CASE  := tests/cases/hold_derived_clock
ECP5_SHARE ?= /usr/local/share/yosys/ecp5

hold-check:
	mkdir -p $(HOLD_BUILD)
	env TMPDIR=/tmp yosys -q -l $(HOLD_BUILD)/synth.log -p " \
	  read_verilog -lib $(ECP5_SHARE)/cells_bb.v; read_verilog $(HOLD_CASE).v; \
	  synth_ecp5 -top hold_derived_clock -json $(HOLD_BUILD)/hold.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(HOLD_BUILD)/hold.json \
	  --lpf $(HOLD_CASE).lpf --report $(HOLD_BUILD)/report.json --detailed-timing-report \
	  --write $(HOLD_BUILD)/routed.json --sdf $(HOLD_BUILD)/hold.sdf \
	  --log $(HOLD_BUILD)/nextpnr.log --quiet
	$(HOLD_CHECK) $(HOLD_BUILD)/hold.sdf $(HOLD_BUILD)/routed.json --clocks doc/clocks.rst \
	  > $(HOLD_BUILD)/check.txt; status=$$?; cat $(HOLD_BUILD)/check.txt; \
	  test $$status -eq 1 || { echo "FAIL: the hold check ended with $$status, not 1"; exit 1; }
	@grep -qE "^ *-[0-9.]+ .* capture_TRELLIS_FF_Q/M <- launch_TRELLIS_FF_Q/CLK$$" $(HOLD_BUILD)/check.txt \
	  || { echo "FAIL: no violation from launch to capture in the hold check"; exit 1; }
	@echo "PASS: the hold check fails the derived-clock case at its capture register"

# Route a case in which registers feed a block RAM from the next tile over the
# shortest way, so that a RAM input misses hold by the skew allowance. The
# hold check must list it, the repair must lengthen its arc, and the check must
# pass on the repaired routing with every clock still met.
REPAIR_BUILD := $(CROSSINGS_BUILD)/repair
REPAIR_CASE  := tests/cases/hold_ram_input

hold-repair:
	rm -rf $(REPAIR_BUILD)
	mkdir -p $(REPAIR_BUILD)
	env TMPDIR=/tmp yosys -q -l $(REPAIR_BUILD)/synth.log -p " \
	  read_verilog $(REPAIR_CASE).v; synth_ecp5 -top hold_ram_input -json $(REPAIR_BUILD)/case.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(REPAIR_BUILD)/case.json \
	  --lpf $(REPAIR_CASE).lpf --report $(REPAIR_BUILD)/report.json --detailed-timing-report \
	  --write $(REPAIR_BUILD)/routed.json --textcfg $(REPAIR_BUILD)/rbm_top.config \
	  --sdf $(REPAIR_BUILD)/rbm_top.sdf --log $(REPAIR_BUILD)/nextpnr.log --quiet
	sh flow/repair_hold.sh $(REPAIR_BUILD) $(REPAIR_CASE).lpf
	@grep -qE "^FAIL: [0-9]+ endpoints miss hold, .* at memory\.0\.0/(AD|DI)[AB][0-9]+$$" \
	  $(REPAIR_BUILD)/hold_routed.txt || { echo "FAIL: no RAM input missed hold before the repair"; exit 1; }
	@grep -qE "^fix_hold: ([1-9][0-9]*) of \1 arcs lengthened$$" $(REPAIR_BUILD)/hold_repair.txt \
	  && ! grep -qE "^fix_hold: .* arcs lengthened$$" <(grep -vE "^fix_hold: ([1-9][0-9]*) of \1 arcs" \
	  $(REPAIR_BUILD)/hold_repair.txt) || { echo "FAIL: the repair did not lengthen every listed arc"; exit 1; }
	$(HOLD_CHECK) $(REPAIR_BUILD)/rbm_top.sdf $(REPAIR_BUILD)/routed.json --clocks doc/clocks.rst \
	  > $(REPAIR_BUILD)/check.txt || { cat $(REPAIR_BUILD)/check.txt; echo "FAIL: hold missed after the repair"; exit 1; }
	@tail -1 $(REPAIR_BUILD)/check.txt
	@grep -q "Max frequency for clock .*(PASS at" $(REPAIR_BUILD)/nextpnr.log \
	  && ! grep -q "Max frequency for clock .*(FAIL at" $(REPAIR_BUILD)/nextpnr.log \
	  || { echo "FAIL: a clock missed after the repair"; exit 1; }
	@echo "PASS: the repair lengthened the RAM input that missed hold, and hold and every clock are met"

# Check the I/O registers of every pin and the write-data delays of the seed
# against the synthesized netlist it was routed from
IO_NETLIST ?= $(dir $(SEED_DIR))rbm_top.json
IO_LOG     := $(CROSSINGS_BUILD)/io_$(subst /,_,$(SEED_DIR)).txt
IO_CHECK   := python3 -u tools/check_io.py

io: $(SEED_DIR)/rbm_top.sdf
	mkdir -p $(CROSSINGS_BUILD)
	$(IO_CHECK) --netlist $(IO_NETLIST) --packed $(SEED_DIR)/routed.json --sdf $(SEED_DIR)/rbm_top.sdf \
	  | tee $(IO_LOG)

# Time the write data of the seed against a loose and a tight limit. Every bit
# must pass at 10 ns and every bit must fail at 0.5 ns (exit 1, not 2).
IO_BUILD := $(CROSSINGS_BUILD)/io

io-limits: $(SEED_DIR)/rbm_top.sdf
	mkdir -p $(IO_BUILD)
	for limit in 10 0.5; do \
	  $(IO_CHECK) --netlist $(IO_NETLIST) --packed $(SEED_DIR)/routed.json --sdf $(SEED_DIR)/rbm_top.sdf \
	    --tfab-limit $$limit > $(IO_BUILD)/limit_$$limit.txt; echo $$? > $(IO_BUILD)/limit_$$limit.status; \
	done
	@grep -E "^io: write (data|enable): " $(IO_BUILD)/limit_10.txt $(IO_BUILD)/limit_0.5.txt
	@test $$(grep -cE "^io: write (data|enable): 32 of 32 bits timed, 0 over 10\.00 ns" \
	  $(IO_BUILD)/limit_10.txt) -eq 2 || { echo "FAIL: a bit missed the 10 ns limit"; exit 1; }
	@test $$(cat $(IO_BUILD)/limit_0.5.status) -eq 1 && test $$(grep -cE \
	  "^io: write (data|enable): 32 of 32 bits timed, 32 over 0\.50 ns" $(IO_BUILD)/limit_0.5.txt) -eq 2 \
	  || { echo "FAIL: the 0.5 ns limit did not fail every bit"; exit 1; }
	@echo "PASS: every write data and enable bit passes at 10 ns and fails at 0.5 ns"

# Plant each fault of tests/cases/io_faults.txt in a copy of the synthesized
# netlist and pack it. The I/O check must print every line listed for the
# fault, which the check of the unplanted netlist must not print. A plant that
# nextpnr refuses to pack tests nothing of the check, so it counts as missed.
IO_FAULTS := tests/cases/io_faults.txt
IO_PACK   := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/rbm_top.lpf --pack-only --quiet
IO_CASE   := $(IO_CHECK) --pack-only --list 100000

io-cases:
	mkdir -p $(IO_BUILD)
	$(IO_PACK) --json $(IO_NETLIST) --write $(IO_BUILD)/baseline.json --log $(IO_BUILD)/baseline.log
	$(IO_CASE) --netlist $(IO_NETLIST) --packed $(IO_BUILD)/baseline.json > $(IO_BUILD)/baseline.txt; \
	  status=$$?; test $$status -le 1 || { cat $(IO_BUILD)/baseline.txt; exit 1; }
	@echo "io-cases: $$(tail -1 $(IO_BUILD)/baseline.txt)"
	@missed=0; \
	while IFS=$$'\t' read -r plant patterns; do \
	  echo "io-cases: $$plant"; \
	  env TMPDIR=/tmp yosys -q -l $(IO_BUILD)/$$plant.log -p "read_json $(IO_NETLIST); \
	    script tests/cases/$$plant.ys; write_json $(IO_BUILD)/$$plant.json" > /dev/null 2>&1 \
	    || { echo "MISSED: $$plant did not apply: $$(grep -m1 ERROR $(IO_BUILD)/$$plant.log)"; \
	         missed=$$((missed + 1)); continue; }; \
	  $(IO_PACK) --json $(IO_BUILD)/$$plant.json --write $(IO_BUILD)/$$plant.packed.json \
	    --log $(IO_BUILD)/$$plant.pack.log > /dev/null 2>&1 \
	    || { echo "MISSED: nextpnr refused $$plant: $$(grep -m1 ERROR $(IO_BUILD)/$$plant.pack.log)"; \
	         missed=$$((missed + 1)); continue; }; \
	  $(IO_CASE) --netlist $(IO_BUILD)/$$plant.json --packed $(IO_BUILD)/$$plant.packed.json \
	    > $(IO_BUILD)/$$plant.txt; status=$$?; \
	  test $$status -eq 1 || { echo "MISSED: $$plant ended the check with $$status, not 1"; \
	                           missed=$$((missed + 1)); continue; }; \
	  IFS=$$'\t' read -ra lines <<< "$$patterns"; \
	  for pattern in "$${lines[@]}"; do \
	    if grep -qE "$$pattern" $(IO_BUILD)/$$plant.txt && ! grep -qE "$$pattern" $(IO_BUILD)/baseline.txt; then \
	      echo "caught: $$(grep -m1 -E "$$pattern" $(IO_BUILD)/$$plant.txt | sed 's/^ *//')"; \
	    else \
	      echo "MISSED: no new line matches '$$pattern'"; missed=$$((missed + 1)); \
	    fi; \
	  done; \
	done < <(grep -v '^#' $(IO_FAULTS)); \
	if [ $$missed -ne 0 ]; then echo "FAIL: $$missed planted I/O faults missed"; exit 1; fi; \
	echo "PASS: every planted I/O fault failed the check"

# Pair the seed's routed netlist with inputs of another run. The check must
# refuse the SDF of another seed and a routed netlist from another nextpnr
# version (exit 2), and fail a synthesized netlist whose write data registers
# have other names (exit 1).
IO_OTHER_DIR ?= $(dir $(SEED_DIR))seed$(if $(filter %seed2,$(SEED_DIR)),1,2)
IO_EXPECT = status=$$?; grep -m1 -E "$(2)" $(3) || { echo "FAIL: no line matches '$(2)'"; exit 1; }; \
	  test $$status -eq $(1) || { echo "FAIL: the check ended with $$status, not $(1)"; exit 1; }

io-pairing: $(SEED_DIR)/rbm_top.sdf $(IO_OTHER_DIR)/rbm_top.sdf
	mkdir -p $(IO_BUILD)
	@echo "io-pairing: SDF of $(IO_OTHER_DIR)"
	$(IO_CHECK) --netlist $(IO_NETLIST) --packed $(SEED_DIR)/routed.json --sdf $(IO_OTHER_DIR)/rbm_top.sdf \
	  > $(IO_BUILD)/other_sdf.txt; $(call IO_EXPECT,2,^FAIL: cannot run: .* net arcs of the SDF are faster than,$(IO_BUILD)/other_sdf.txt)
	@echo "io-pairing: routed netlist from another nextpnr version"
	sed '1,/"creator"/s/nextpnr-0\.11\.1/nextpnr-0.12.0/' $(SEED_DIR)/routed.json > $(IO_BUILD)/other_version.json
	$(IO_CHECK) --netlist $(IO_NETLIST) --packed $(IO_BUILD)/other_version.json --sdf $(SEED_DIR)/rbm_top.sdf \
	  > $(IO_BUILD)/other_version.txt; $(call IO_EXPECT,2,^FAIL: cannot run: .*nextpnr-0\.12\.0,$(IO_BUILD)/other_version.txt)
	rm -f $(IO_BUILD)/other_version.json
	@echo "io-pairing: synthesized netlist with renamed registers"
	env TMPDIR=/tmp yosys -q -l $(IO_BUILD)/renamed.log -p "read_json $(IO_NETLIST); \
	  script tests/cases/io_renamed_registers.ys; write_json $(IO_BUILD)/renamed.json" > /dev/null
	$(IO_CHECK) --netlist $(IO_BUILD)/renamed.json --packed $(SEED_DIR)/routed.json --sdf $(SEED_DIR)/rbm_top.sdf \
	  > $(IO_BUILD)/renamed.txt; $(call IO_EXPECT,1,^io: 32 registers of the synthesized netlist are not in the packed,$(IO_BUILD)/renamed.txt)
	@echo "PASS: the check refused every input of another run"

io-check-negative: io-limits io-cases io-pairing
