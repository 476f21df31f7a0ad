# Block soak against the reference model
#
# Use from the repository root: make -f flow/soak.mk soak-ci

SOAK_BUILD  ?= build/soak
SOAK_BLOCK  ?= rtl/block
SOAK_CELLS  ?= rtl/cells/generic
SOAK_SOURCE := tests/block

# The block's event outputs (ready, rr_consumer, reject_*, refused_*) are
# checked when SOAK_EVENTS is 1. With 0 the soak builds against a block that
# lacks them, and rejections and refusals are checked through the bank
# verdicts and the counters only.
SOAK_EVENTS ?= 1

SOAK_RTL   = $(SOAK_BLOCK)/rbm_pkg.sv $(filter-out %/rbm_pkg.sv,$(sort $(wildcard $(SOAK_BLOCK)/*.sv))) \
             $(sort $(wildcard $(SOAK_CELLS)/*.sv))
SOAK_BENCH = $(SOAK_SOURCE)/soak_top.sv $(SOAK_SOURCE)/soak_test.cpp tests/ref/ref_model.cpp
SOAK_DEFINE = $(if $(filter 1,$(SOAK_EVENTS)),-DSOAK_BLOCK_EVENTS)

# Ten phases of 20,000 segments with resets and port-down events, about a
# minute and a half with the build.
SOAK_CI_ARGS := --seed 1 --segments 200000 --phase 20000

# Four seeds side by side, 5 million segments each, about seven minutes.
SOAK_SEEDS        ?= 11 12 13 14
SOAK_RELEASE_ARGS ?= --segments 5000000 --phase 100000

.PHONY: soak-build soak-ci soak-release soak-break soak-plant

$(SOAK_BUILD)/events_$(SOAK_EVENTS): | $(SOAK_BUILD)
	rm -f $(SOAK_BUILD)/events_*
	touch $@

$(SOAK_BUILD):
	mkdir -p $@

$(SOAK_BUILD)/soak_test: $(SOAK_RTL) $(SOAK_BENCH) tests/ref/ref_model.h $(SOAK_BUILD)/events_$(SOAK_EVENTS)
	@echo "soak: building the block with $(SOAK_BLOCK) and $(SOAK_CELLS)"
	verilator --cc --exe --build -j 2 -O3 -Wno-fatal --x-assign fast --x-initial fast $(SOAK_DEFINE) \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/tests/ref $(SOAK_DEFINE)" --Mdir $(SOAK_BUILD)/obj \
	  --top-module soak_top -o $(CURDIR)/$@ $(SOAK_RTL) $(SOAK_BENCH) > $(SOAK_BUILD)/build.log 2>&1 \
	  || { tail -30 $(SOAK_BUILD)/build.log; exit 1; }

soak-build: $(SOAK_BUILD)/soak_test

soak-ci: $(SOAK_BUILD)/soak_test
	$< $(SOAK_CI_ARGS) | tee $(SOAK_BUILD)/ci.log | grep -v '^  FAIL' | grep -E '^(phase [0-9]|total|cycle|claim|soak|segment|high-water|counters|PASS|FAIL|[0-9]+ check)' ; \
	  grep -m20 '^  FAIL' $(SOAK_BUILD)/ci.log; tail -1 $(SOAK_BUILD)/ci.log | grep -qx PASS

# Each seed writes its own log, and the summary takes the last total line of each.
soak-release: $(SOAK_BUILD)/soak_test
	@pids=""; \
	for seed in $(SOAK_SEEDS); do \
	  echo "soak: seed $$seed started"; \
	  $< --seed $$seed $(SOAK_RELEASE_ARGS) > $(SOAK_BUILD)/release_$$seed.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	failed=0; \
	for seed in $(SOAK_SEEDS); do \
	  log=$(SOAK_BUILD)/release_$$seed.log; \
	  grep '^total' $$log || echo "seed $$seed: no total line"; \
	  grep -m5 '^  FAIL' $$log; \
	  tail -1 $$log | grep -qx PASS || { echo "seed $$seed: FAIL"; failed=$$((failed + 1)); }; \
	done; \
	awk '/^total/ { for (i = 1; i < NF; i++) if ($$i == "segments") sum += $$(i + 1) } \
	  END { printf "soak-release: %d segments over all seeds\n", sum }' \
	  $(foreach seed,$(SOAK_SEEDS),$(SOAK_BUILD)/release_$(seed).log); \
	if [ $$failed -eq 0 ]; then echo "soak-release: PASS"; else echo "soak-release: FAIL ($$failed seeds)"; exit 1; fi

# Invert each check in turn on a short run, which must then fail on that check.
SOAK_BREAK_ARGS := --seed 3 --segments 30000 --phase 10000 --resets 100 --port-downs 100

soak-break: $(SOAK_BUILD)/soak_test
	@failed=0; \
	for check in $$($< --list); do \
	  $< $(SOAK_BREAK_ARGS) --break $$check > $(SOAK_BUILD)/break.log 2>&1; \
	  line=$$(grep -m1 "FAIL $$check " $(SOAK_BUILD)/break.log); \
	  if [ -z "$$line" ] || tail -1 $(SOAK_BUILD)/break.log | grep -qx PASS; then \
	    echo "break: $$check did not fail"; failed=$$((failed + 1)); \
	  else echo "break: $$check fails:$$line"; fi; \
	done; \
	echo "soak-break: $$failed checks never failed"; test $$failed -eq 0

# Plant each fault of tests/cases/soak_plants.txt in a copy of the block and
# expect the run to fail on the named check. A line that no longer changes its
# file fails the target, so a plant never silently stops applying.
SOAK_PLANTS     := tests/cases/soak_plants.txt
SOAK_PLANT_ARGS := --seed 4 --segments 60000 --phase 30000 --resets 0 --port-downs 50

soak-plant: $(SOAK_PLANTS)
	@failed=0; number=0; \
	while IFS='|' read -r file expression check; do \
	  case "$$file" in ''|'#'*) continue;; esac; \
	  number=$$((number + 1)); folder=$(SOAK_BUILD)/plant_$$number; \
	  mkdir -p $$folder/block; cp $(SOAK_BLOCK)/*.sv $$folder/block/; \
	  sed "$$expression" $(SOAK_BLOCK)/$$file > $$folder/block/$$file; \
	  if cmp -s $(SOAK_BLOCK)/$$file $$folder/block/$$file; then \
	    echo "plant $$number: $$file unchanged by its expression"; failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "plant $$number: $$file, expecting $$check to fail"; \
	  $(MAKE) -s -f flow/soak.mk soak-build SOAK_BLOCK=$$folder/block SOAK_BUILD=$$folder || exit 1; \
	  $$folder/soak_test $(SOAK_PLANT_ARGS) > $$folder/run.log 2>&1 < /dev/null; \
	  if tail -1 $$folder/run.log | grep -qx FAIL && grep -q "FAIL $$check " $$folder/run.log; then \
	    echo "plant $$number: caught:$$(grep -m1 "FAIL $$check " $$folder/run.log)"; \
	  else \
	    echo "plant $$number: not caught by $$check"; failed=$$((failed + 1)); \
	  fi; \
	done < $(SOAK_PLANTS); \
	echo "soak-plant: $$failed of $$number plants not caught"; test $$failed -eq 0
