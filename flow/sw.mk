# Host software: build, library tests and the register list against the RTL
#
# Use from the repository root: make -f flow/sw.mk sw-build sw-test sw-registers

SHELL := /bin/bash

include flow/sources.mk

SW_BUILD := $(abspath build/sw)
SW_MAKE  := $(MAKE) --no-print-directory -C sw O=$(SW_BUILD)

.PHONY: sw-build sw-test sw-registers sw-registers-bench sw-registers-negative

# Every program, strict: a missing source fails
sw-build:
	$(SW_MAKE) lib rbmctl rbm-consume rbm-send tests
	@echo "sw-build: librbm, rbmctl, rbm-consume, rbm-send and the library tests built"

# after the build, because both would otherwise write the library at once under -j
sw-test: sw-build
	$(SW_MAKE) check

# The register list is probed through the bridge of the whole top level: every
# word address from 0x0000 to 0x13FC and a sparse set above is read, and an
# address must answer 0xBADACCE5 exactly when the list leaves it out.
REGISTERS_BUILD := build/sw/registers
REGISTERS_BENCH := sw/lib/registers_bench.sv
REGISTERS_LIST  := sw/lib/registers.def
REGISTERS_BAD   := tests/cases/registers_wrong_address.sed
REGISTERS_RTL    = $(DESIGN_SOURCES) $(CELLS_GENERIC) $(IO_GENERIC) \
                   tests/top/sdram_model.sv tests/top/ft601_host.sv tests/top/rgmii_sender.sv \
                   tests/top/mdio_phy.sv

$(REGISTERS_BUILD)/Vregisters_bench: $(REGISTERS_BENCH) $(REGISTERS_RTL)
	mkdir -p $(REGISTERS_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -CFLAGS "-O1" -Itests/top --top-module registers_bench \
		-Mdir $(REGISTERS_BUILD) -o Vregisters_bench $(REGISTERS_RTL) $(REGISTERS_BENCH)

sw-registers-bench: $(REGISTERS_BUILD)/Vregisters_bench

# turn the list into one "address access" line per register
$(REGISTERS_BUILD)/%.txt: FORCE
	mkdir -p $(REGISTERS_BUILD)
	@test -f "$(LIST)" || { echo "sw-registers: $(LIST) not found"; exit 1; }
	sed -n 's/^RBM_REGISTER( *\([A-Z0-9_]*\), *0x\([0-9A-Fa-f]*\), *\([A-Z]*\)).*/\2 \1/p' $(LIST) > $@
	@lines=$$(grep -c '^RBM_REGISTER(' $(LIST)); parsed=$$(wc -l < $@); \
	if [ "$$lines" -ne "$$parsed" ] || [ "$$parsed" -eq 0 ]; then \
	  echo "sw-registers: parsed $$parsed of $$lines lines of $(LIST)"; exit 1; fi

.PHONY: FORCE
FORCE:

sw-registers: sw-registers-bench
	$(MAKE) -f flow/sw.mk $(REGISTERS_BUILD)/list.txt LIST=$(REGISTERS_LIST)
	$(REGISTERS_BUILD)/Vregisters_bench +list=$(REGISTERS_BUILD)/list.txt
	$(MAKE) -f flow/sw.mk sw-registers-negative
	@echo "sw-registers: the list matches the RTL decode and the planted wrong address is caught"

# A copy of the list with one address moved must fail
sw-registers-negative: sw-registers-bench
	mkdir -p $(REGISTERS_BUILD)
	sed -f $(REGISTERS_BAD) $(REGISTERS_LIST) > $(REGISTERS_BUILD)/planted.def
	@cmp -s $(REGISTERS_LIST) $(REGISTERS_BUILD)/planted.def && { echo "sw-registers: $(REGISTERS_BAD) changed nothing"; exit 1; } || true
	$(MAKE) -f flow/sw.mk $(REGISTERS_BUILD)/planted.txt LIST=$(REGISTERS_BUILD)/planted.def
	@if $(REGISTERS_BUILD)/Vregisters_bench +list=$(REGISTERS_BUILD)/planted.txt > $(REGISTERS_BUILD)/planted.log 2>&1; then \
	  cat $(REGISTERS_BUILD)/planted.log; \
	  echo "sw-registers: FAIL, the planted wrong address was not caught"; exit 1; \
	fi
	@grep -E 'MISMATCH' $(REGISTERS_BUILD)/planted.log
	@grep -q 'MISMATCH: 0x132c TRACE_MATCH_VALUE is listed but the RTL answers 0xBADACCE5' \
	  $(REGISTERS_BUILD)/planted.log || { echo "sw-registers: FAIL, the planted address was not the mismatch"; exit 1; }
	@echo "sw-registers: the planted wrong address failed the check, as it must"
