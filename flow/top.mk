# Top-level testbench, models and reference model

SHELL := /bin/bash

include flow/sources.mk

TOP_BUILD := build/top
TOP_SCENARIOS := smoke resets port_down credit stale rate full_rate high_water bridge_recovery clocks \
	stale_replay
TOP_LONG_SCENARIOS := trace bridge
TOP_COVERED := smoke resets port_down credit stale trace bridge high_water bridge_recovery clocks

TOP_PACKAGES := rtl/block/rbm_pkg.sv rtl/shell/port/gige_pkg.sv
TOP_RTL = $(TOP_PACKAGES) \
	$(filter-out $(TOP_PACKAGES),$(wildcard rtl/block/*.sv rtl/common/*.sv rtl/shell/*.sv \
	rtl/shell/port/*.sv rtl/shell/memory/*.sv)) \
	$(wildcard rtl/shell/io/generic/*.sv)
TOP_BENCH := tests/top/tb_top.sv tests/top/rgmii_sender.sv tests/top/sdram_model.sv \
	tests/top/ft601_host.sv tests/top/mdio_phy.sv
TOP_INCLUDES := $(wildcard tests/top/*.svh)
TOP_MODEL := $(CURDIR)/tests/ref/ref_model.cpp $(CURDIR)/tests/ref/ref_dpi.cpp
CELLS_GENERIC := $(wildcard rtl/cells/generic/*.sv)
CELLS_FPGA := $(wildcard rtl/cells/fpga/*.sv)
PLANTED_RAM := $(TOP_BUILD)/planted/cell_ram_1r1w.sv
ECP5_CELLS := /usr/local/share/yosys/ecp5/cells_sim.v
RAM_MODEL_SHARED := tests/unit/cells/dp16kd_common.vh

# Testbench models are behavioural, so the usual lint warnings for them are off.
TOP_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	-Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY -CFLAGS "-O1 -std=c++17 -I$(CURDIR)/tests/ref" \
	-Itests/top --top-module tb_top

.PHONY: ref-test top-ref top-models top-lint top-build top-build-fpga top-compare top-coverage \
	top-four-state top-netlist top-netlist-smoke top-netlist-io-fault top-netlist-rtl $(addprefix top-,$(TOP_SCENARIOS)) \
	$(addprefix top-,$(TOP_LONG_SCENARIOS))

# reference model unit tests, then the same tests with wrong inputs, which must all fail
ref-test top-ref:
	mkdir -p $(TOP_BUILD)
	g++ -std=c++17 -O1 -Wall -Wextra -o $(TOP_BUILD)/ref_test tests/ref/ref_test.cpp tests/ref/ref_model.cpp
	$(TOP_BUILD)/ref_test
	$(TOP_BUILD)/ref_test --negative

# model self-tests: SDRAM command script, PHY loopback and the netlist block RAM
top-models:
	mkdir -p $(TOP_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sdram_selftest \
		-Mdir $(TOP_BUILD)/sdram -o sdram_selftest tests/top/sdram_selftest.sv tests/top/sdram_model.sv
	$(TOP_BUILD)/sdram/sdram_selftest +script=tests/cases/top_sdram_script.txt
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module phy_selftest \
		-Mdir $(TOP_BUILD)/phy -o phy_selftest tests/top/phy_selftest.sv tests/top/rgmii_sender.sv
	$(TOP_BUILD)/phy/phy_selftest
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module dp16kd_selftest \
		-Mdir $(TOP_BUILD)/ram -o dp16kd_selftest tests/top/dp16kd_selftest.sv tests/top/dp16kd_netlist_model.v
	$(TOP_BUILD)/ram/dp16kd_selftest

# testbench against the design, real errors only
top-lint:
	verilator --lint-only --timing -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
		-Wno-ZERODLY -Itests/top -DLONG_SCENARIOS --top-module tb_top $(TOP_RTL) $(CELLS_GENERIC) $(TOP_BENCH)
	verilator --lint-only --timing -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
		-Wno-ZERODLY -DRTL_DUT -Itests/top --top-module tb_netlist $(TOP_RTL) $(CELLS_GENERIC) \
		$(filter-out %/ecp5_io_models.v,$(NETLIST_BENCH))

$(TOP_BUILD)/generic/tb_top: $(TOP_RTL) $(TOP_BENCH) $(TOP_INCLUDES) $(TOP_MODEL) $(CELLS_GENERIC)
	mkdir -p $(TOP_BUILD)/generic
	$(TOP_VERILATOR) -Mdir $(TOP_BUILD)/generic -o tb_top $(TOP_RTL) $(CELLS_GENERIC) \
		$(TOP_BENCH) $(TOP_MODEL)

# The installed DP16KD has no behaviour, so the project's model is read ahead of cells_sim.v.
$(TOP_BUILD)/fpga/tb_top: $(TOP_RTL) $(TOP_BENCH) $(TOP_INCLUDES) $(TOP_MODEL) $(CELLS_FPGA) tests/unit/cells/dp16kd_model.v \
		$(RAM_MODEL_SHARED)
	mkdir -p $(TOP_BUILD)/fpga
	$(TOP_VERILATOR) -Wno-UNOPTFLAT -Wno-MODDUP -Wno-SPECIFYIGN -DNO_INCLUDES -I/usr/local/share/yosys/ecp5 \
		-Mdir $(TOP_BUILD)/fpga -o tb_top $(TOP_RTL) $(CELLS_FPGA) \
		tests/unit/cells/dp16kd_model.v $(ECP5_CELLS) $(TOP_BENCH) $(TOP_MODEL)

# generic cells with the RAM read delayed by one cycle, which the comparison must catch
$(PLANTED_RAM): rtl/cells/generic/cell_ram_1r1w.sv
	mkdir -p $(TOP_BUILD)/planted
	sed -e 's/read_data <= /read_early <= /g' \
		-e 's/^  logic \[WIDTH-1:0\] memory \[DEPTH\];/&\n  logic [WIDTH-1:0] read_early;\n  always @(posedge clk) read_data <= read_early;/' \
		$< > $@
	grep -q read_early $@

$(TOP_BUILD)/planted/tb_top: $(TOP_RTL) $(TOP_BENCH) $(TOP_INCLUDES) $(TOP_MODEL) $(CELLS_GENERIC) $(PLANTED_RAM)
	$(TOP_VERILATOR) -Mdir $(TOP_BUILD)/planted -o tb_top $(TOP_RTL) \
		$(filter-out %/cell_ram_1r1w.sv,$(CELLS_GENERIC)) $(PLANTED_RAM) $(TOP_BENCH) $(TOP_MODEL)

# the trace and bridge scenarios, which run only in the release, in a build of their own to keep
# the builds of CI small
$(TOP_BUILD)/long/tb_top: $(TOP_RTL) $(TOP_BENCH) $(TOP_INCLUDES) $(TOP_MODEL) $(CELLS_GENERIC)
	mkdir -p $(TOP_BUILD)/long
	$(TOP_VERILATOR) -DLONG_SCENARIOS -Mdir $(TOP_BUILD)/long -o tb_top $(TOP_RTL) $(CELLS_GENERIC) \
		$(TOP_BENCH) $(TOP_MODEL)

top-build: $(TOP_BUILD)/generic/tb_top
top-build-fpga: $(TOP_BUILD)/fpga/tb_top

$(addprefix top-,$(TOP_SCENARIOS)): top-%: $(TOP_BUILD)/generic/tb_top
	cd $(TOP_BUILD) && ./generic/tb_top +scenario=$* $(TOP_ARGS) | tee $*.log; \
		exit $${PIPESTATUS[0]}

$(addprefix top-,$(TOP_LONG_SCENARIOS)): top-%: $(TOP_BUILD)/long/tb_top
	cd $(TOP_BUILD) && ./long/tb_top +scenario=$* $(TOP_ARGS) | tee $*.log; \
		exit $${PIPESTATUS[0]}

# The rate windows, 2 ms per frame size, and their set-up run past the default 10 ms time-out
top-rate: TOP_ARGS += +timeout_us=20000 +figures_file=rate_figures.txt
# The trace run takes about 10 ms, 2 ms of it the bridge's quiet time after the power-up
# and the core reset
top-trace: TOP_ARGS += +timeout_us=20000

# The full-size window runs 12 ms so that every buffer is granted, and configuring and
# reading back all 4,096 connections over the bridge takes another 9 ms
top-full_rate: TOP_ARGS += +timeout_us=40000 +figures_file=full_rate_figures.txt

# Each check of the high-water scenario given a wrong expected value, which must fail the run
# with that check's own error. A run stops at its first error.
define HIGH_WATER_FAULTS
read_mark|CHECK ERROR: read of connection [0-9]+ returns H
clear_mark|CHECK ERROR: read-and-clear of connection [0-9]+ returns H
final_mark|CHECK ERROR: final read of connection [0-9]+ returns H
record|CHECK ERROR: read of connection [0-9]+ returns O
status_busy|CHECK ERROR: STATUS [0-9a-f]+ on the first read after the high-water clear
status_time|CHECK ERROR: high-water clear still busy
walk_steps|CHECK ERROR: engine 0 made 1024 high-water clear steps
clear_register|CHECK ERROR: HIGH_WATER_CLEAR reads 00000000
line_rate|CHECK ERROR: port 0 granted [0-9]+ segments/s beside the record commands, below 101%
spacing|CHECK ERROR: clears and grants of one connection met [0-9]+ and [0-9]+ times at distance 1, fewer than 1000
endef
export HIGH_WATER_FAULTS

# Run each line (name|message) of the fault list named $(5) in folder $(1) with command $(3),
# four at a time, each logged as $(2)<name>.log. A run must exit non-zero and its log hold the
# message, a regular expression unless $(4) is -F. $(6) and $(7) are the closing lines for a
# miss and for a pass.
NEGATIVE_JOBS := 4

define negative_runs
@printf '%s\n' "$$$(5)" | python3 tools/negative_runs.py --folder $(1) --prefix $(2) --jobs $(NEGATIVE_JOBS) \
  $(if $(filter -F,$(4)),--fixed) --fail "$(strip $(6))" --pass "$(strip $(7))" '$(strip $(3))'
endef

.PHONY: top-high_water-negative
top-high_water-negative: $(TOP_BUILD)/generic/tb_top
	$(call negative_runs,$(TOP_BUILD),high_water_negative_,./generic/tb_top +scenario=high_water \
	  +high_water_fault={fault} +check_limit=0,-E,HIGH_WATER_FAULTS, \
	  FAIL: {missed} high-water checks not seen to fail, \
	  PASS: every high-water check failed on its wrong expected value)

# The recovery scenario waits out the bridge's 1 ms time-out and quiet time many times
top-bridge_recovery: TOP_ARGS += +timeout_us=25000

# Each check of the bridge recovery scenario given a wrong expected value, which must fail the
# run with that check's own error. A run covers only the part of the scenario that the check's
# name begins with, and stops at its first error.
define BRIDGE_RECOVERY_FAULTS
counters_scratch|CHECK ERROR: counters_scratch:
counters_unlisted|CHECK ERROR: counters_unlisted:
counters_undefined|CHECK ERROR: counters_undefined:
counters_trace|CHECK ERROR: counters_trace:
counters_counts|CHECK ERROR: counters_counts:
early_register|CHECK ERROR: early_register:
early_memory|CHECK ERROR: early_memory:
early_counts|CHECK ERROR: early_counts:
cut_register_scratch|CHECK ERROR: cut_register_scratch:
cut_register_counts|CHECK ERROR: cut_register_counts:
cut_memory_contents|CHECK ERROR: cut_memory_contents:
cut_memory_counts|CHECK ERROR: cut_memory_counts:
pause_long_waiting|CHECK ERROR: pause_long_waiting:
pause_long_responses|CHECK ERROR: pause_long_responses:
pause_short_waiting|CHECK ERROR: pause_short_waiting:
pause_short_responses|CHECK ERROR: pause_short_responses:
pause_counts|CHECK ERROR: pause_counts:
offline_read_held|CHECK ERROR: offline_read_held:
offline_read_answered|CHECK ERROR: offline_read_answered:
offline_read_words|CHECK ERROR: offline_read_words:
offline_read_released|CHECK ERROR: offline_read_released:
offline_read_online|CHECK ERROR: offline_read_online:
offline_read_counts|CHECK ERROR: offline_read_counts:
offline_read_after|CHECK ERROR: offline_read_after:
offline_write_held|CHECK ERROR: offline_write_held:
offline_write_answered|CHECK ERROR: offline_write_answered:
offline_write_released|CHECK ERROR: offline_write_released:
offline_write_online|CHECK ERROR: offline_write_online:
offline_write_dropped|CHECK ERROR: offline_write_dropped:
offline_write_counts|CHECK ERROR: offline_write_counts:
offline_after|CHECK ERROR: offline_after:
poll_answered|CHECK ERROR: poll_answered:
poll_before|CHECK ERROR: poll_before:
poll_held|CHECK ERROR: poll_held:
poll_after|CHECK ERROR: poll_after:
poll_released|CHECK ERROR: poll_released:
poll_online|CHECK ERROR: poll_online:
poll_counts|CHECK ERROR: poll_counts:
poll_memory|CHECK ERROR: poll_memory:
release_write_before|CHECK ERROR: release_write_before:
release_write_held|CHECK ERROR: release_write_held:
release_write_answered|CHECK ERROR: release_write_answered:
release_write_words|CHECK ERROR: release_write_words:
release_write_errors|CHECK ERROR: release_write_errors:
release_write_counts|CHECK ERROR: release_write_counts:
release_read_before|CHECK ERROR: release_read_before:
release_read_held|CHECK ERROR: release_read_held:
release_read_answered|CHECK ERROR: release_read_answered:
release_read_words|CHECK ERROR: release_read_words:
release_read_errors|CHECK ERROR: release_read_errors:
release_read_counts|CHECK ERROR: release_read_counts:
usb_streaming|CHECK ERROR: usb_streaming:
usb_scratch|CHECK ERROR: usb_scratch:
usb_memory|CHECK ERROR: usb_memory:
usb_started|CHECK ERROR: usb_started:
usb_counts|CHECK ERROR: usb_counts:
usb_unowed|CHECK ERROR: usb_unowed:
usb_after|CHECK ERROR: usb_after:
flush_register_before|CHECK ERROR: flush_register_before:
flush_register_scratch|CHECK ERROR: flush_register_scratch:
flush_register_unowed|CHECK ERROR: flush_register_unowed:
flush_register_counts|CHECK ERROR: flush_register_counts:
flush_one_before|CHECK ERROR: flush_one_before:
flush_one_memory|CHECK ERROR: flush_one_memory:
flush_one_counts|CHECK ERROR: flush_one_counts:
flush_two_before|CHECK ERROR: flush_two_before:
flush_two_memory|CHECK ERROR: flush_two_memory:
flush_two_counts|CHECK ERROR: flush_two_counts:
core_read_words|CHECK ERROR: core_read_words:
core_memory_fault|CHECK ERROR: core_memory_fault:
core_fault_cleared|CHECK ERROR: core_fault_cleared:
core_scratch|CHECK ERROR: core_scratch:
core_counts|CHECK ERROR: core_counts:
pin_streaming|CHECK ERROR: pin_streaming:
pin_commands_first|CHECK ERROR: pin_commands_first:
pin_registers|CHECK ERROR: pin_registers:
pin_commands|CHECK ERROR: pin_commands:
pin_unowed|CHECK ERROR: pin_unowed:
pin_after|CHECK ERROR: pin_after:
endef
export BRIDGE_RECOVERY_FAULTS

.PHONY: top-bridge_recovery-negative
top-bridge_recovery-negative: $(TOP_BUILD)/generic/tb_top
	$(call negative_runs,$(TOP_BUILD),bridge_recovery_negative_,./generic/tb_top \
	  +scenario=bridge_recovery +recovery_fault={fault} +check_limit=0,-F,BRIDGE_RECOVERY_FAULTS, \
	  FAIL: {missed} bridge recovery checks not seen to fail, \
	  PASS: every bridge recovery check failed on its wrong expected value)

# Each check of the stale replay scenario given a wrong expected value, which must fail the run
# with that check's own error. A run stops at its first error.
define STALE_REPLAY_FAULTS
replay_handle|CHECK ERROR: replay_handle:
replay_traffic|CHECK ERROR: replay_traffic:
replay_emulator|CHECK ERROR: replay_emulator:
replay_rate|CHECK ERROR: replay_rate:
replay_verdicts|CHECK ERROR: replay_verdicts:
endef
export STALE_REPLAY_FAULTS

.PHONY: top-stale_replay-negative
top-stale_replay-negative: $(TOP_BUILD)/generic/tb_top
	$(call negative_runs,$(TOP_BUILD),stale_replay_negative_,./generic/tb_top +scenario=stale_replay \
	  +replay_fault={fault} +check_limit=0,-F,STALE_REPLAY_FAULTS, \
	  FAIL: {missed} stale replay checks not seen to fail, \
	  PASS: every stale replay check failed on its wrong expected value)

# Each check of the clock monitor scenario given a wrong expected value, which must fail the run
# with that check's own error. A run stops at its first error.
define CLOCKS_FAULTS
nominal_rx0|CHECK ERROR: nominal_rx0:
nominal_rx1|CHECK ERROR: nominal_rx1:
nominal_usb|CHECK ERROR: nominal_usb:
nominal_mem|CHECK ERROR: nominal_mem:
nominal_capture|CHECK ERROR: nominal_capture:
nominal_core|CHECK ERROR: nominal_core:
nominal_stopped|CHECK ERROR: nominal_stopped:
stop_early|CHECK ERROR: stop_early:
stop_bit|CHECK ERROR: stop_bit:
stop_rx0|CHECK ERROR: stop_rx0:
stop_rx1|CHECK ERROR: stop_rx1:
stop_usb|CHECK ERROR: stop_usb:
stop_mem|CHECK ERROR: stop_mem:
stop_capture|CHECK ERROR: stop_capture:
stop_core|CHECK ERROR: stop_core:
stop_bits|CHECK ERROR: stop_bits:
stop_reset|CHECK ERROR: stop_reset:
restart_clear|CHECK ERROR: restart_clear:
restart_rx0|CHECK ERROR: restart_rx0:
restart_rx1|CHECK ERROR: restart_rx1:
restart_usb|CHECK ERROR: restart_usb:
restart_mem|CHECK ERROR: restart_mem:
restart_capture|CHECK ERROR: restart_capture:
restart_core|CHECK ERROR: restart_core:
restart_stopped|CHECK ERROR: restart_stopped:
windows|CHECK ERROR: windows:
endef
export CLOCKS_FAULTS

.PHONY: top-clocks-negative
top-clocks-negative: $(TOP_BUILD)/generic/tb_top
	$(call negative_runs,$(TOP_BUILD),clocks_negative_,./generic/tb_top +scenario=clocks \
	  +clocks_fault={fault} +check_limit=0,-F,CLOCKS_FAULTS, \
	  FAIL: {missed} clock monitor checks not seen to fail, \
	  PASS: every clock monitor check failed on its wrong expected value)

# smoke with every generic RAM starting from random contents, as an ASIC RAM would
.PHONY: top-random-ram
top-random-ram: $(TOP_BUILD)/generic/tb_top
	cd $(TOP_BUILD) && ./generic/tb_top +scenario=smoke +ram_init_seed=1 | tee random_ram.log; \
		exit $${PIPESTATUS[0]}

# Smoke with every flip-flop and variable starting from a random value, as silicon powers up.
# The build has its own folder because --x-initial changes the compiled model.
#
# Verilator applies an asynchronous clear only on an edge of the reset, and the power-up
# reset is low from time zero, so a synchronizer would keep its random value until its first
# clock edge and release the flip-flops behind it early. --x-initial-edge runs every process
# once at time zero, as a four-state simulator does on an edge from X, so that every clear
# takes effect before the first clock. The design's own checks judge only after their reset,
# so any error message fails a run. The error limit keeps a run going to report them all.
TOP_RANDOM_RESET_SEEDS := 1 2 3 4
TOP_RANDOM_RESET_ARGS := +scenario=smoke +verilator+rand+reset+2 +verilator+error+limit+1000
TOP_RANDOM_RESET_OPTIONS := --x-assign unique --x-initial unique --x-initial-edge

# Pass a random power-up log $(1) with exit status $$status: PASS and no error at any time
define random_reset_passed
[ $$status -eq 0 ] && grep -q "^PASS" $(1) && ! grep -q -E '%Error|%Fatal' $(1)
endef

$(TOP_BUILD)/random_reset/tb_top: $(TOP_RTL) $(TOP_BENCH) $(TOP_INCLUDES) $(TOP_MODEL) $(CELLS_GENERIC)
	mkdir -p $(TOP_BUILD)/random_reset
	$(TOP_VERILATOR) $(TOP_RANDOM_RESET_OPTIONS) \
		-Mdir $(TOP_BUILD)/random_reset -o tb_top $(TOP_RTL) $(CELLS_GENERIC) $(TOP_BENCH) $(TOP_MODEL)

.PHONY: top-random-reset
top-random-reset: $(TOP_BUILD)/random_reset/tb_top
	@cd $(TOP_BUILD); for seed in $(TOP_RANDOM_RESET_SEEDS); do \
	  echo "random reset: smoke with seed $$seed"; \
	  ./random_reset/tb_top $(TOP_RANDOM_RESET_ARGS) +verilator+seed+$$seed \
	    > random_reset_$$seed.log 2>&1; status=$$?; \
	  echo "$$(grep -c -E '%Error|%Fatal' random_reset_$$seed.log) error messages"; \
	  grep -m1 -E "^(PASS|FAIL)" random_reset_$$seed.log; \
	  if ! { $(call random_reset_passed,random_reset_$$seed.log); }; then \
	    grep -m3 -E '%Error|%Fatal|ERROR' random_reset_$$seed.log; \
	    echo "FAIL: smoke from random flip-flops, seed $$seed (see $(TOP_BUILD)/random_reset_$$seed.log)"; exit 1; \
	  fi; \
	done; \
	echo "PASS: smoke passed from random flip-flop values on seeds $(TOP_RANDOM_RESET_SEEDS)"

# An engine check failure planted at time zero, where the checks judge from the start again,
# and one planted after the reset must each fail the run on its own. Each run's errors must
# carry only the time stamps of its plant.
.PHONY: top-random-reset-plants
top-random-reset-plants: $(TOP_BUILD)/random_reset/tb_top
	@cd $(TOP_BUILD); for plant in time_zero after_reset; do \
	  echo "random reset: smoke with an engine check failure planted $$plant"; \
	  ./random_reset/tb_top $(TOP_RANDOM_RESET_ARGS) +verilator+seed+1 +engine_check_plant_$$plant \
	    > random_reset_plant_$$plant.log 2>&1; status=$$?; \
	  zero=$$(grep -c '^\[0\] %Error' random_reset_plant_$$plant.log); \
	  later=$$(grep -c -E '^\[[1-9][0-9]*\] %Error' random_reset_plant_$$plant.log); \
	  echo "$$zero errors at time zero, $$later later"; \
	  if $(call random_reset_passed,random_reset_plant_$$plant.log); then \
	    echo "FAIL: the run passed with the failure planted $$plant"; exit 1; \
	  fi; \
	  if [ $$plant = time_zero ]; then expected=$$([ $$zero -gt 0 ] && [ $$later -eq 0 ] && echo yes); \
	  else expected=$$([ $$zero -eq 0 ] && [ $$later -gt 0 ] && echo yes); fi; \
	  if [ "$$expected" != yes ]; then \
	    echo "FAIL: the errors of the plant $$plant are not where it was planted (see $(TOP_BUILD)/random_reset_plant_$$plant.log)"; \
	    exit 1; \
	  fi; \
	  grep -m1 '%Error' random_reset_plant_$$plant.log; \
	done; \
	echo "PASS: a check failure at time zero and one after the reset each failed the run"

# The engine FIFO count left without reset must pass the default run, which starts every
# flip-flop at zero, and fail from random values. Outside CI, because it is a second build.
PLANTED_COUNT := $(TOP_BUILD)/random_reset_planted/conn_engine_fifo.sv

$(PLANTED_COUNT): rtl/block/conn_engine_fifo.sv tests/cases/handoff_random_reset_count.sed
	mkdir -p $(@D)
	sed -f tests/cases/handoff_random_reset_count.sed $< > $@
	! cmp -s $< $@

$(TOP_BUILD)/random_reset_planted/tb_top: $(TOP_RTL) $(TOP_BENCH) $(TOP_INCLUDES) $(TOP_MODEL) $(CELLS_GENERIC) \
		$(PLANTED_COUNT)
	$(TOP_VERILATOR) $(TOP_RANDOM_RESET_OPTIONS) \
		-Mdir $(TOP_BUILD)/random_reset_planted -o tb_top $(filter-out %/conn_engine_fifo.sv,$(TOP_RTL)) \
		$(PLANTED_COUNT) $(CELLS_GENERIC) $(TOP_BENCH) $(TOP_MODEL)

.PHONY: top-random-reset-negative
top-random-reset-negative: $(TOP_BUILD)/random_reset_planted/tb_top
	@cd $(TOP_BUILD); \
	echo "random reset: planted count, flip-flops from zero"; \
	./random_reset_planted/tb_top +scenario=smoke > random_reset_planted_zero.log 2>&1 \
	  || { echo "FAIL: the planted count fails even from zero"; exit 1; }; \
	grep -m1 "^PASS" random_reset_planted_zero.log; \
	echo "random reset: planted count, flip-flops from random values"; \
	./random_reset_planted/tb_top $(TOP_RANDOM_RESET_ARGS) +verilator+seed+1 \
	  > random_reset_planted.log 2>&1; status=$$?; \
	if $(call random_reset_passed,random_reset_planted.log); then \
	  echo "FAIL: the planted count passed from random values"; exit 1; \
	fi; \
	grep -m1 -E "CHECK ERROR|%Error|^FAIL" random_reset_planted.log; \
	echo "PASS: the random start caught the count without reset"

# The smoke run with both cell sets must give the same block port trace, and the planted
# RAM delay must give a different one. The runs may fail on design issues, so their own
# results are in the logs and only the traces are judged here.
top-compare: $(TOP_BUILD)/generic/tb_top $(TOP_BUILD)/fpga/tb_top $(TOP_BUILD)/planted/tb_top
	for cells in generic fpga planted; do \
		echo "smoke with $$cells cells"; \
		(cd $(TOP_BUILD) && ./$$cells/tb_top +scenario=smoke +check_limit=100000 \
			+trace_file=compare_$$cells.trace > compare_$$cells.log 2>&1); \
		tail -1 $(TOP_BUILD)/compare_$$cells.log; \
		test -s $(TOP_BUILD)/compare_$$cells.trace || { echo "FAIL: no $$cells trace"; exit 1; }; \
	done
	wc -l $(TOP_BUILD)/compare_generic.trace $(TOP_BUILD)/compare_fpga.trace
	cmp $(TOP_BUILD)/compare_generic.trace $(TOP_BUILD)/compare_fpga.trace
	if cmp -s $(TOP_BUILD)/compare_generic.trace $(TOP_BUILD)/compare_planted.trace; then \
		echo "FAIL: the planted RAM delay left the trace unchanged"; exit 1; fi
	@echo "PASS: generic and FPGA cell traces match, the planted delay is caught"

# line coverage of rtl/ over the scenarios, 90% required
$(TOP_BUILD)/coverage/tb_top: $(TOP_RTL) $(TOP_BENCH) $(TOP_INCLUDES) $(TOP_MODEL) $(CELLS_GENERIC)
	mkdir -p $(TOP_BUILD)/coverage
	$(TOP_VERILATOR) --coverage-line -DCOVERAGE_RUN -DLONG_SCENARIOS -Mdir $(TOP_BUILD)/coverage -o tb_top \
		$(TOP_RTL) $(CELLS_GENERIC) $(TOP_BENCH) $(TOP_MODEL)

top-coverage: $(TOP_BUILD)/coverage/tb_top
	rm -f $(TOP_BUILD)/coverage/*.dat
	for scenario in $(TOP_COVERED); do \
		echo "coverage run $$scenario"; \
		(cd $(TOP_BUILD)/coverage && ./tb_top +scenario=$$scenario +check_limit=100000 \
			+timeout_us=20000 +verilator+coverage+file+$$scenario.dat > $$scenario.log 2>&1); \
		grep -E "^(PASS|FAIL)" $(TOP_BUILD)/coverage/$$scenario.log || { echo "FAIL: $$scenario ended without a result"; exit 1; }; \
	done
	python3 tests/top/coverage_summary.py 90 $(addprefix $(TOP_BUILD)/coverage/,$(addsuffix .dat,$(TOP_COVERED)))
	@! grep -l "^FAIL" $(addprefix $(TOP_BUILD)/coverage/,$(addsuffix .log,$(TOP_COVERED))) \
		|| { echo "FAIL: the scenarios above failed in the coverage build"; exit 1; }

# Icarus cannot read the SystemVerilog of the design, so yosys elaborates it to plain Verilog
# first (no synthesis), with the behavioural PLL kept as a box and read back from its source.
TOP_ELABORATED := $(TOP_BUILD)/four_state/rbm_top_rtl.v
TOP_ELABORATED_RTL = $(filter-out rtl/shell/io/generic/pll_main.sv,$(TOP_RTL)) $(CELLS_GENERIC)

$(TOP_ELABORATED): $(TOP_RTL) $(CELLS_GENERIC)
	mkdir -p $(TOP_BUILD)/four_state
	printf '(* blackbox *)\nmodule pll_main #(parameter int CAPTURE_PHASE = 180, parameter int LOCK_EDGES = 16) (\n  input logic clk_ref, output logic core_clk, output logic mem_clk,\n  output logic mem_capture_clk, output logic locked);\nendmodule\n' \
		> $(TOP_BUILD)/four_state/pll_box.sv
	TMPDIR=/tmp yosys -q -l $(TOP_BUILD)/four_state/yosys.log -p "read_slang --unroll-limit 100000 \
		$(TOP_ELABORATED_RTL) $(TOP_BUILD)/four_state/pll_box.sv --top rbm_top \
		-G SDRAM_POWER_UP=1250 -G PHY_RESET_CYCLES=200; hierarchy -top rbm_top; proc; opt_clean; \
		bwmuxmap; bmuxmap; demuxmap; write_verilog -noattr $@"

top-four-state: $(TOP_ELABORATED) tests/top/tb_four_state.sv
	iverilog -g2012 -o $(TOP_BUILD)/four_state/tb_four_state -s tb_four_state $(TOP_ELABORATED) \
		rtl/shell/io/generic/pll_main.sv tests/top/tb_four_state.sv
	cd $(TOP_BUILD)/four_state && vvp -n tb_four_state | tee four_state.log; exit $${PIPESTATUS[0]}

# Netlist of rbm_top for simulation. The power-up and PHY reset waits are cut to the
# testbench values and the read capture is set for zero-delay simulation (180 degrees,
# latency 3) as in tb_top, so this netlist differs from the device build in those four
# parameters only.
NETLIST_BUILD := $(TOP_BUILD)/netlist
NETLIST := $(NETLIST_BUILD)/rbm_top_netlist.v
NETLIST_INPUTS = $(DESIGN_SOURCES) $(sort $(CELLS_FPGA)) $(IO_FPGA)
NETLIST_BENCH := tests/top/tb_netlist.sv tests/top/ecp5_io_models.v tests/top/rgmii_sender.sv \
	tests/top/sdram_model.sv tests/top/ft601_host.sv
NETLIST_INCLUDES := tests/top/top_pins.svh tests/top/top_registers.svh

# Cut the primitive boxes out of the installed libraries with the device build's rule
$(NETLIST_BUILD)/primitives.v: $(ECP5_SHARE)/cells_sim.v $(ECP5_SHARE)/cells_bb.v $(ECP5_SHARE)/cells_ff.vh \
		$(ECP5_SHARE)/cells_io.vh flow/device.mk
	$(MAKE) -f flow/device.mk DEVICE_BUILD=$(NETLIST_BUILD) $@

top-netlist: $(NETLIST_BUILD)/primitives.v
	@echo "netlist: synthesizing rbm_top for simulation"
	python3 tools/cached.py $(NETLIST_BUILD)/synth.stamp --in $(NETLIST_INPUTS) $(NETLIST_BUILD)/primitives.v \
	  --out $(NETLIST) -- \
	  env TMPDIR=/tmp yosys -q -l $(NETLIST_BUILD)/synth.log -p " \
	    read_slang -DSYNTHESIS $(NETLIST_BUILD)/primitives.v $(NETLIST_INPUTS) --top rbm_top \
	      -G MEM_CAPTURE_PHASE=180 -G MEM_CAPTURE_LATENCY=3 -G SDRAM_POWER_UP=1250 \
	      -G PHY_RESET_CYCLES=200; \
	    synth_ecp5 -nowidelut -top rbm_top; \
	    write_verilog -noattr $(NETLIST)"

# The flat netlist is simulated against the installed ECP5 models and the testbench's own
# models of the block RAM, the I/O cells and the PLL, which are read first so that they
# win over the installed ones. The unit-test DP16KD model is not used here, because yosys
# also maps dual-clock FIFOs with READBEFOREWRITE ports to DP16KD.
# The mux and INITVAL parameters are dropped from a copy of the netlist, which the script
# allows only where they change nothing.
NETLIST_RAM_MODEL := tests/top/dp16kd_netlist_model.v

$(NETLIST_BUILD)/rbm_top_sim.v: $(NETLIST) tests/top/netlist_for_sim.py $(NETLIST_RAM_MODEL) $(RAM_MODEL_SHARED)
	python3 tests/top/netlist_for_sim.py $(NETLIST) $(RAM_MODEL_SHARED) $@

NETLIST_VERILATOR = verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-MODDUP -Wno-SPECIFYIGN \
	-CFLAGS "-O1 -std=c++17" --top-module tb_netlist -DNO_INCLUDES -I$(ECP5_SHARE) -Itests/top \
	-Mdir $(@D) -o tb_netlist $< $(NETLIST_RAM_MODEL) tests/top/ecp5_io_models.v $(ECP5_SHARE)/cells_sim.v \
	$(filter-out %/ecp5_io_models.v,$(NETLIST_BENCH)) \
	> $(@D)/verilator.log 2>&1 || { tail -30 $(@D)/verilator.log; exit 1; }

$(NETLIST_BUILD)/tb_netlist: $(NETLIST_BUILD)/rbm_top_sim.v $(NETLIST_BENCH) $(NETLIST_RAM_MODEL) \
		$(RAM_MODEL_SHARED) $(NETLIST_INCLUDES)
	@echo "netlist: building the netlist testbench"
	$(NETLIST_VERILATOR)

top-netlist-smoke: top-netlist
	$(MAKE) -f flow/top.mk $(NETLIST_BUILD)/tb_netlist
	@echo "netlist: smoke scenario and bridge traffic"
	cd $(NETLIST_BUILD) && ./tb_netlist $(TOP_ARGS) | tee smoke.log; exit $${PIPESTATUS[0]}
	$(MAKE) -f flow/top.mk top-netlist-io-fault

# A fault planted in an I/O cell of the netlist itself, which only the bridge traffic
# after the smoke checks can catch
NETLIST_IO_FAULT := tests/cases/netlist_txe_falling_edge.sed
NETLIST_IO_ERROR := CHECK ERROR: scratch walk, data line

$(NETLIST_BUILD)_io_fault/rbm_top_sim.v: $(NETLIST_BUILD)/rbm_top_sim.v $(NETLIST_IO_FAULT)
	mkdir -p $(@D)
	sed -f $(NETLIST_IO_FAULT) $< > $@
	test $$(diff $< $@ | grep -c '^>') = 1

$(NETLIST_BUILD)_io_fault/tb_netlist: $(NETLIST_BUILD)_io_fault/rbm_top_sim.v $(NETLIST_BENCH) \
		$(NETLIST_RAM_MODEL) $(RAM_MODEL_SHARED) $(NETLIST_INCLUDES)
	@echo "netlist: building the testbench of the planted I/O cell fault"
	$(NETLIST_VERILATOR)

top-netlist-io-fault: top-netlist
	$(MAKE) -f flow/top.mk $(NETLIST_BUILD)_io_fault/tb_netlist
	@echo "netlist: smoke scenario with the TXE_N input register on the falling edge"
	cd $(NETLIST_BUILD)_io_fault && ./tb_netlist $(TOP_ARGS) > smoke.log 2>&1; \
	  first=$$(grep -m1 'CHECK ERROR' smoke.log); echo "first error: $$first"; \
	  if grep -q 'PASS: netlist smoke' smoke.log; then echo "FAIL: the planted I/O cell fault passed"; exit 1; fi; \
	  case "$$first" in *'$(NETLIST_IO_ERROR)'*) ;; \
	    *) echo "FAIL: the planted I/O cell fault was not first caught by its check"; exit 1;; esac
	@echo "PASS: the planted I/O cell fault failed the bridge traffic"

# the same testbench against the RTL, to try its checks without a netlist
$(NETLIST_BUILD)_rtl/tb_netlist: $(TOP_RTL) $(CELLS_GENERIC) $(NETLIST_BENCH) $(NETLIST_INCLUDES)
	mkdir -p $(NETLIST_BUILD)_rtl
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -CFLAGS "-O1 -std=c++17" --top-module tb_netlist \
		-DRTL_DUT -Itests/top -Mdir $(NETLIST_BUILD)_rtl -o tb_netlist $(TOP_RTL) $(CELLS_GENERIC) \
		$(filter-out %/ecp5_io_models.v,$(NETLIST_BENCH)) > $(NETLIST_BUILD)_rtl/verilator.log 2>&1 \
		|| { tail -30 $(NETLIST_BUILD)_rtl/verilator.log; exit 1; }

top-netlist-rtl: $(NETLIST_BUILD)_rtl/tb_netlist
	cd $(NETLIST_BUILD)_rtl && ./tb_netlist $(TOP_ARGS) | tee smoke.log; exit $${PIPESTATUS[0]}

# Planted faults of the netlist testbench, each with the check error it must raise. The
# faults run against the RTL build, which is quicker than the netlist.
define NETLIST_FAULTS
usb_data_stuck|CHECK ERROR: ID is 1380076800, expected 1380076801
txe_early|CHECK ERROR: scratch walk, data line
bridge_no_stalls|CHECK ERROR: RXF_N never went inactive inside a command
bridge_no_trace|CHECK ERROR: no command of opcode 5 was sent
bridge_unowed|CHECK ERROR: response words that no command asked for is 1, expected 0
ready_timeout|CHECK ERROR: block not ready after 2 polls
ring_timeout|CHECK ERROR: completion ring 0 not ready
link_down|CHECK ERROR: port 1 link is
port_down|CHECK ERROR: port 1 down drops is
bad_header|CHECK ERROR: port 0 bad headers is
long_frame|CHECK ERROR: port 0 overflow drops is
receive_reset|CHECK ERROR: FRAME_LOST is
abort_entry|CHECK ERROR: abort entries is
duplicate_grant|reserved bit set or buffer given twice
duplicate_return|CHECK ERROR: RETURN_NOT_GRANTED is
stale_return|CHECK ERROR: emulator 0 injected returns at 0x18 is
stale_host_return|CHECK ERROR: RETURN_STALE is
malformed_return|CHECK ERROR: RETURN_MALFORMED is
endef
export NETLIST_FAULTS

.PHONY: top-netlist-negative

top-netlist-negative: $(NETLIST_BUILD)_rtl/tb_netlist
	$(call negative_runs,$(NETLIST_BUILD)_rtl,negative_,./tb_netlist "+fault={fault}",-F,NETLIST_FAULTS, \
	  FAIL: {missed} planted faults missed, \
	  PASS: every planted fault failed the netlist testbench with its check error)
