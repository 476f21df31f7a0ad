# Unit testbenches
#
# Use from the repository root: make -f flow/unit.mk unit
# UNIT_LONG=1 runs longer random streams, and UNIT_JOBS sets the compile jobs.

UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
UNIT_OUT  := $(UNIT_ROOT)/build/unit
UNIT_SRC  := $(UNIT_ROOT)/tests/unit
ECP5_SHARE := /usr/local/share/yosys/ecp5

PACKAGE     := $(UNIT_ROOT)/rtl/block/rbm_pkg.sv
BLOCK_DIR   := $(UNIT_ROOT)/rtl/block
GENERIC_DIR := $(UNIT_ROOT)/rtl/cells/generic
FPGA_DIR    := $(UNIT_ROOT)/rtl/cells/fpga
UNIT_COMMON := $(wildcard $(UNIT_SRC)/common/*.h)

UNIT_JOBS ?= 8

# Models and cells name their includes from the repository root.
VERILATOR_BUILD := verilator --cc --exe --build -j $(UNIT_JOBS) -O3 -Wall -DNO_PLUSARGS -I$(UNIT_ROOT) \
                   -CFLAGS "-O2 -I$(UNIT_SRC)/common"

.PHONY: unit unit-cells unit-cdc unit-bank unit-fabric unit-engine unit-break unit-mutant \
        unit-model-cases unit-model-cases-break

unit:
	@failed=0; \
	for test in unit-cells unit-cdc unit-bank unit-fabric unit-engine unit-model-cases; do \
	  echo "unit: $$test"; \
	  $(MAKE) -f $(lastword $(MAKEFILE_LIST)) $$test || failed=$$((failed + 1)); \
	done; \
	echo "unit: $$failed unit targets failed"; \
	test $$failed -eq 0

# Waivers

# The package belongs to every unit, so its unused items are waived by file.
# The ECP5 library and the RAM model are not linted here, and MODDUP comes
# from the model being read ahead of the empty DP16KD of cells_sim.v.
$(UNIT_OUT)/waivers.vlt:
	mkdir -p $(UNIT_OUT)
	printf '`verilator_config\n' > $@
	printf 'lint_off -rule UNUSEDPARAM -file "*/rbm_pkg.sv"\n' >> $@
	printf 'lint_off -rule UNUSEDSIGNAL -file "*/rbm_pkg.sv"\n' >> $@
	printf 'lint_off -file "$(ECP5_SHARE)/*"\n' >> $@
	printf 'lint_off -file "*/tests/unit/cells/dp16kd_model.v"\n' >> $@

# Cells

CELLS_OUT := $(UNIT_OUT)/cells
CELLS_TOP := $(UNIT_SRC)/cells/cells_top.sv

# The generic cells are built twice: without plusargs, and with them for the
# power-up test, which hands +ram_init_seed to the model itself.
CELLS_DEFINES_Vcells_generic := -DNO_PLUSARGS
CELLS_DEFINES_Vcells_seeded  :=
CELLS_LIBRARIES := $(CELLS_OUT)/generic/Vcells_generic__ALL.a $(CELLS_OUT)/seeded/Vcells_seeded__ALL.a

$(CELLS_LIBRARIES): $(CELLS_OUT)/%__ALL.a: $(CELLS_TOP) $(wildcard $(GENERIC_DIR)/*.sv $(GENERIC_DIR)/*.svh)
	mkdir -p $(CELLS_OUT)
	verilator --cc -O3 -Wall -I$(UNIT_ROOT) $(CELLS_DEFINES_$(notdir $*)) --prefix $(notdir $*) --Mdir $(dir $@) \
	  --top-module cells_top $(CELLS_TOP) $(sort $(wildcard $(GENERIC_DIR)/*.sv))
	$(MAKE) -s -C $(dir $@) -f $(notdir $*).mk OPT_FAST=-O2 $(notdir $@)

$(CELLS_OUT)/cells_test: $(CELLS_LIBRARIES) $(UNIT_OUT)/waivers.vlt \
                         $(UNIT_SRC)/cells/cells_test.cpp $(UNIT_SRC)/cells/dp16kd_model.v \
                         $(UNIT_SRC)/cells/dp16kd_common.vh \
                         $(CELLS_TOP) $(wildcard $(FPGA_DIR)/*.sv) $(UNIT_COMMON)
	$(VERILATOR_BUILD) -Wno-SPECIFYIGN -Wno-MODDUP -DNO_INCLUDES -I$(ECP5_SHARE) \
	  --prefix Vcells_fpga --Mdir $(CELLS_OUT)/fpga --top-module cells_top -o $@ \
	  -CFLAGS "-I$(CELLS_OUT)/generic -I$(CELLS_OUT)/seeded" $(UNIT_OUT)/waivers.vlt \
	  $(UNIT_SRC)/cells/dp16kd_model.v $(ECP5_SHARE)/cells_sim.v \
	  $(CELLS_TOP) $(sort $(wildcard $(FPGA_DIR)/*.sv)) \
	  $(UNIT_SRC)/cells/cells_test.cpp $(CELLS_LIBRARIES) > $(CELLS_OUT)/build.log

unit-cells: $(CELLS_OUT)/cells_test
	$< $(UNIT_ARGS)

# Dual-clock FIFO, once with each cell set

CDC_OUT    := $(UNIT_OUT)/cdc
CDC_SRC    := $(UNIT_SRC)/common
COMMON_DIR := $(UNIT_ROOT)/rtl/common
CDC_CELLS_generic := -y $(GENERIC_DIR)
CDC_CELLS_fpga    := -y $(FPGA_DIR) $(UNIT_SRC)/cells/dp16kd_model.v

$(CDC_OUT)/cdc_test_%: $(UNIT_OUT)/waivers.vlt $(CDC_SRC)/cdc_top.sv $(CDC_SRC)/cdc_test.cpp \
                       $(wildcard $(COMMON_DIR)/*.sv $(GENERIC_DIR)/*.sv* $(FPGA_DIR)/*.sv) \
                       $(UNIT_SRC)/cells/dp16kd_model.v $(UNIT_SRC)/cells/dp16kd_common.vh $(UNIT_COMMON)
	mkdir -p $(CDC_OUT)
	$(VERILATOR_BUILD) --Mdir $(CDC_OUT)/obj_$* --top-module cdc_top -o $@ \
	  -y $(COMMON_DIR) $(CDC_CELLS_$*) $(UNIT_OUT)/waivers.vlt $(CDC_SRC)/cdc_top.sv \
	  $(CDC_SRC)/cdc_test.cpp > $(CDC_OUT)/build_$*.log

unit-cdc: $(CDC_OUT)/cdc_test_generic $(CDC_OUT)/cdc_test_fpga
	@echo "cdc: generic cells"
	$(CDC_OUT)/cdc_test_generic $(UNIT_ARGS); first=$$?; \
	echo "cdc: FPGA cells"; \
	$(CDC_OUT)/cdc_test_fpga $(UNIT_ARGS) && test $$first -eq 0

# Free-cache bank

BANK_OUT := $(UNIT_OUT)/fc_bank

$(BANK_OUT)/fc_bank_test: $(UNIT_OUT)/waivers.vlt $(UNIT_SRC)/fc_bank/fc_bank_test.cpp \
                          $(wildcard $(BLOCK_DIR)/*.sv) $(wildcard $(GENERIC_DIR)/*.sv) $(UNIT_COMMON)
	mkdir -p $(BANK_OUT)
	$(VERILATOR_BUILD) --Mdir $(BANK_OUT)/obj --top-module fc_bank -GINDEX=3 -o $@ \
	  -y $(BLOCK_DIR) -y $(GENERIC_DIR) $(UNIT_OUT)/waivers.vlt $(PACKAGE) $(BLOCK_DIR)/fc_bank.sv \
	  $(UNIT_SRC)/fc_bank/fc_bank_test.cpp > $(BANK_OUT)/build.log

unit-bank: $(BANK_OUT)/fc_bank_test
	$< $(UNIT_ARGS)

# Allocator and fabric with eight banks

FABRIC_OUT := $(UNIT_OUT)/bank_fabric
REF_MODEL  := $(UNIT_ROOT)/tests/ref/ref_model.cpp

$(FABRIC_OUT)/fabric_test: $(UNIT_OUT)/waivers.vlt $(UNIT_SRC)/bank_fabric/fabric_test.cpp \
                           $(UNIT_SRC)/bank_fabric/fabric_top.sv $(REF_MODEL) \
                           $(wildcard $(BLOCK_DIR)/*.sv) $(wildcard $(GENERIC_DIR)/*.sv) $(UNIT_COMMON)
	mkdir -p $(FABRIC_OUT)
	$(VERILATOR_BUILD) -CFLAGS "-I$(UNIT_ROOT)/tests/ref -DVL_USER_STOP" --Mdir $(FABRIC_OUT)/obj \
	  --top-module fabric_top -o $@ -y $(BLOCK_DIR) -y $(GENERIC_DIR) $(UNIT_OUT)/waivers.vlt \
	  $(PACKAGE) $(UNIT_SRC)/bank_fabric/fabric_top.sv \
	  $(UNIT_SRC)/bank_fabric/fabric_test.cpp $(REF_MODEL) > $(FABRIC_OUT)/build.log

unit-fabric: $(FABRIC_OUT)/fabric_test
	$< $(UNIT_ARGS)

# Connection engine, INDEX 0 and 3

ENGINE_OUT := $(UNIT_OUT)/conn_engine

$(ENGINE_OUT)/engine_test_%: $(UNIT_OUT)/waivers.vlt $(UNIT_SRC)/conn_engine/engine_test.cpp $(REF_MODEL) \
                             $(wildcard $(BLOCK_DIR)/*.sv) $(wildcard $(GENERIC_DIR)/*.sv) $(UNIT_COMMON)
	mkdir -p $(ENGINE_OUT)
	$(VERILATOR_BUILD) -CFLAGS "-I$(UNIT_ROOT)/tests/ref -DENGINE_INDEX=$*" --Mdir $(ENGINE_OUT)/obj_$* \
	  --top-module conn_engine -GINDEX=$* -o $@ -y $(BLOCK_DIR) -y $(GENERIC_DIR) $(UNIT_OUT)/waivers.vlt \
	  $(PACKAGE) $(BLOCK_DIR)/conn_engine.sv \
	  $(UNIT_SRC)/conn_engine/engine_test.cpp $(REF_MODEL) > $(ENGINE_OUT)/build_$*.log

unit-engine: $(ENGINE_OUT)/engine_test_0 $(ENGINE_OUT)/engine_test_3
	$(ENGINE_OUT)/engine_test_0 $(UNIT_ARGS); first=$$?; \
	$(ENGINE_OUT)/engine_test_3 $(UNIT_ARGS) && test $$first -eq 0

# Model counterexamples

# Every case in tests/cases/model_*.txt is handed to all three benches, and
# each replays the cases whose units it has. Cases from the pipeline model
# run as written and again at spacings 0 to 4.
CASES_OUT   := $(UNIT_OUT)/model_cases
CASES_SRC   := $(UNIT_SRC)/model_cases
MODEL_CASES := $(sort $(wildcard $(UNIT_ROOT)/tests/cases/model_*.txt))
CASES_BUILD := $(VERILATOR_BUILD) --x-assign unique --x-initial unique -CFLAGS -I$(CASES_SRC)
CASES_DEPS  := $(UNIT_OUT)/waivers.vlt $(CASES_SRC)/replay.h $(wildcard $(BLOCK_DIR)/*.sv) \
               $(wildcard $(GENERIC_DIR)/*.sv) $(UNIT_COMMON)

$(CASES_OUT)/bank_replay: $(CASES_DEPS) $(CASES_SRC)/bank_replay.cpp
	mkdir -p $(CASES_OUT)
	$(CASES_BUILD) --Mdir $(CASES_OUT)/obj_bank --top-module fc_bank -GINDEX=0 -o $@ \
	  -y $(BLOCK_DIR) -y $(GENERIC_DIR) $(UNIT_OUT)/waivers.vlt $(PACKAGE) $(BLOCK_DIR)/fc_bank.sv \
	  $(CASES_SRC)/bank_replay.cpp > $(CASES_OUT)/build_bank.log

$(CASES_OUT)/fabric_replay: $(CASES_DEPS) $(CASES_SRC)/fabric_replay.cpp $(UNIT_SRC)/bank_fabric/fabric_top.sv
	mkdir -p $(CASES_OUT)
	$(CASES_BUILD) --Mdir $(CASES_OUT)/obj_fabric --top-module fabric_top -o $@ \
	  -y $(BLOCK_DIR) -y $(GENERIC_DIR) $(UNIT_OUT)/waivers.vlt $(PACKAGE) \
	  $(UNIT_SRC)/bank_fabric/fabric_top.sv $(CASES_SRC)/fabric_replay.cpp > $(CASES_OUT)/build_fabric.log

$(CASES_OUT)/engine_replay: $(CASES_DEPS) $(CASES_SRC)/engine_replay.cpp
	mkdir -p $(CASES_OUT)
	$(CASES_BUILD) --Mdir $(CASES_OUT)/obj_engine --top-module conn_engine -GINDEX=0 -o $@ \
	  -y $(BLOCK_DIR) -y $(GENERIC_DIR) $(UNIT_OUT)/waivers.vlt $(PACKAGE) $(BLOCK_DIR)/conn_engine.sv \
	  $(CASES_SRC)/engine_replay.cpp > $(CASES_OUT)/build_engine.log

CASE_BENCHES := $(CASES_OUT)/bank_replay $(CASES_OUT)/fabric_replay $(CASES_OUT)/engine_replay

# A case that no bench replays fails the target.
unit-model-cases: $(CASE_BENCHES)
	@test -n "$(MODEL_CASES)" || { echo "FAIL no model cases in tests/cases"; exit 1; }
	@failed=0; \
	for bench in $(CASE_BENCHES); do \
	  echo "model cases: $$(basename $$bench)"; \
	  $$bench $(UNIT_ARGS) $(MODEL_CASES) > $(CASES_OUT)/$$(basename $$bench).log 2>&1 \
	    || failed=$$((failed + 1)); \
	  cat $(CASES_OUT)/$$(basename $$bench).log; \
	done; \
	for case in $(MODEL_CASES); do \
	  name=$$(basename $$case .txt); \
	  grep -q "^case $$name:" $(CASES_OUT)/*_replay.log \
	    || { echo "FAIL $$name was replayed by no bench"; failed=$$((failed + 1)); }; \
	done; \
	echo "model cases: $$failed failures"; \
	test $$failed -eq 0

# Change the first expected value of each case in a copy and expect the
# replay of that copy to fail.
unit-model-cases-break: $(CASE_BENCHES)
	sh $(CASES_SRC)/break_cases.sh $(CASES_OUT)/broken $(CASE_BENCHES) -- $(MODEL_CASES)

# Break each check once

# Every check name is run with --break, which flips its expected value, and
# the test must then fail. Short runs keep this to a few minutes. The fabric
# test keeps its full length, because a buffer is reused only after the
# global free order has gone round the whole pool once.
UNIT_TESTS := $(CELLS_OUT)/cells_test $(CDC_OUT)/cdc_test_generic $(CDC_OUT)/cdc_test_fpga \
              $(BANK_OUT)/fc_bank_test $(FABRIC_OUT)/fabric_test $(ENGINE_OUT)/engine_test_0

unit-break: $(UNIT_TESTS)
	@for test in $(UNIT_TESTS); do \
	  cycles=20000; \
	  case $$test in */fabric_test) cycles=150000;; esac; \
	  for check in $$($$test --list --cycles $$cycles | grep -v ' ' ); do \
	    if $$test --break $$check --cycles $$cycles > $(UNIT_OUT)/break.log 2>&1; then \
	      echo "break: $$(basename $$test) $$check did not fail"; exit 1; \
	    fi; \
	    echo "break: $$(basename $$test) $$check fails: $$(grep -m1 FAIL $(UNIT_OUT)/break.log)"; \
	  done; \
	done

# Forwarding mutant

# Copy the engine, cut one forwarding path in the copy and expect the test
# to fail. The mutated line is given by MUTANT_LINE and MUTANT_FROM/TO.
MUTANT_OUT := $(UNIT_OUT)/mutant

# Quote the edit for the shell, so that a pattern may hold a quote (1'b0).
MUTANT_EDIT = '$(subst ','\'',$(MUTANT_LINE)s/$(MUTANT_FROM)/$(MUTANT_TO)/)'

unit-mutant:
	mkdir -p $(MUTANT_OUT)
	sed $(MUTANT_EDIT) $(BLOCK_DIR)/conn_engine.sv > $(MUTANT_OUT)/conn_engine.sv
	! cmp -s $(BLOCK_DIR)/conn_engine.sv $(MUTANT_OUT)/conn_engine.sv
	$(VERILATOR_BUILD) -Wno-fatal -CFLAGS "-I$(UNIT_ROOT)/tests/ref -DENGINE_INDEX=0" --Mdir $(MUTANT_OUT)/obj \
	  --top-module conn_engine -GINDEX=0 -o $(MUTANT_OUT)/engine_test -y $(BLOCK_DIR) -y $(GENERIC_DIR) \
	  $(UNIT_OUT)/waivers.vlt $(PACKAGE) $(MUTANT_OUT)/conn_engine.sv \
	  $(UNIT_SRC)/conn_engine/engine_test.cpp $(REF_MODEL) > $(MUTANT_OUT)/build.log
	! $(MUTANT_OUT)/engine_test > $(MUTANT_OUT)/run.log
	grep -m5 FAIL $(MUTANT_OUT)/run.log; tail -1 $(MUTANT_OUT)/run.log
