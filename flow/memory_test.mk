# Memory subsystem crossing testbench

SHELL := /bin/bash

MEMORY_TEST_BUILD ?= build/memory_test
MEMORY_TEST_SEEDS ?= 1 2 3 4
MEMORY_TEST_RESETS ?= 40

include flow/memory.mk

MEMORY_TEST_RTL := $(MEMORY_GENERIC_CELLS) $(MEMORY_GENERIC_IO) $(MEMORY_RTL)
MEMORY_TEST_INCLUDES := rtl/cells/generic/cell_ram_random.svh

MEMORY_TEST_BENCH := \
	tests/unit/memory/cdc_fifo_checker.sv \
	tests/unit/memory/tb_memory.sv \
	tests/top/sdram_model.sv

# The testbench and the SDRAM model are behavioural, so the usual lint warnings are off
MEMORY_TEST_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	-Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -CFLAGS "-O1" --top-module tb_memory

.PHONY: memory-test memory-test-negative

$(MEMORY_TEST_BUILD)/clean/tb_memory: $(MEMORY_TEST_RTL) $(MEMORY_TEST_INCLUDES) $(MEMORY_TEST_BENCH)
	@mkdir -p $(MEMORY_TEST_BUILD)/clean
	$(MEMORY_TEST_VERILATOR) -Mdir $(MEMORY_TEST_BUILD)/clean -o tb_memory $(MEMORY_TEST_RTL) \
		$(MEMORY_TEST_BENCH) > $(MEMORY_TEST_BUILD)/clean/verilator.log 2>&1 \
		|| { tail -30 $(MEMORY_TEST_BUILD)/clean/verilator.log; exit 1; }

# each seed draws its own traffic, reset order, moments and clock drift
memory-test: $(MEMORY_TEST_BUILD)/clean/tb_memory
	for seed in $(MEMORY_TEST_SEEDS); do \
		echo "seed $$seed"; \
		(cd $(MEMORY_TEST_BUILD)/clean && ./tb_memory +seed=$$seed +resets=$(MEMORY_TEST_RESETS) \
			> memory_test_$$seed.log 2>&1); status=$$?; \
		grep -E "^(check|PASS|FAIL)|ERROR|Fatal" $(MEMORY_TEST_BUILD)/clean/memory_test_$$seed.log; \
		test $$status = 0 && grep -q "^PASS" $(MEMORY_TEST_BUILD)/clean/memory_test_$$seed.log || exit 1; \
	done

# Planted faults, each in a copy of one RTL file: the file, the edit, the check
# that must count errors and, where given, a line that the log must hold.
FAULTS := fifo_one_side_reset fifo_write_side_deaf fifo_binary_pointer fifo_stale_pointer fifo_never_full fifo_read_bit \
	fifo_write_side_pointer fifo_late_full fifo_empty_fetch \
	arbiter_read_word arbiter_error_data arbiter_no_error_words arbiter_lost_count arbiter_no_fault \
	arbiter_offline_accept arbiter_fault_kept arbiter_lost_kept arbiter_recovery_waits \
	controller_next_command controller_dqm_lane controller_stage_waits controller_late_terminate \
	controller_ready_refresh controller_close_kept controller_no_close controller_no_refresh_in_reset \
	controller_rows_open_in_reset \
	subsystem_online_slow subsystem_online_tied subsystem_link_core_only

fifo_one_side_reset_FILE := rtl/common/cdc_fifo.sv
fifo_one_side_reset_EDIT := s/(u_write_reset_seen \(\n\s+\.clk\s+\(read_clk\),\n\s+\.rst_n \(read_rst_n\),\n\s+\.d\s+\()!write_rst_n/$${1}1\x27b0/
fifo_one_side_reset_CHECK := fifo
fifo_one_side_reset_CATCH := read side still out of reset

# write side of a clocked FIFO never sees the read side's reset
fifo_write_side_deaf_FILE := rtl/common/cdc_fifo.sv
fifo_write_side_deaf_EDIT := s/(u_read_reset_seen \(\n\s+\.clk\s+\(write_clk\),\n\s+\.rst_n \(write_rst_n\),\n\s+\.d\s+\()!read_rst_n/$${1}1\x27b0/
fifo_write_side_deaf_CHECK := fifo
fifo_write_side_deaf_CATCH := write side still out of reset

fifo_binary_pointer_FILE := rtl/common/cdc_fifo.sv
fifo_binary_pointer_EDIT := s/return value \^ \(value >> 1\);/return value;/
fifo_binary_pointer_CHECK := fifo

fifo_stale_pointer_FILE := rtl/common/cdc_fifo.sv
fifo_stale_pointer_EDIT := s/\n\s+write_pointer_synced <= .0;//
fifo_stale_pointer_CHECK := fifo

fifo_never_full_FILE := rtl/common/cdc_fifo.sv
fifo_never_full_EDIT := s/assign write_full  = write_pointer == \(fetch_pointer_synced \^ pointer_t.\(DEPTH\)\);/assign write_full  = !write_open;/
fifo_never_full_CHECK := fifo

fifo_read_bit_FILE := rtl/common/cdc_fifo.sv
fifo_read_bit_EDIT := s/(if \(fetch\) read_data <= storage\[fetch_pointer\[DEPTH_LOG2-1:0\]\]);/if (fetch) read_data <= storage[fetch_pointer[DEPTH_LOG2-1:0]] ^ (fetch == fetch);/
fifo_read_bit_CHECK := fifo

# write side's copy of the read pointer kept through a reset
fifo_write_side_pointer_FILE := rtl/common/cdc_fifo.sv
fifo_write_side_pointer_EDIT := s/\n\s+fetch_pointer_synced\s+<= .0;//
fifo_write_side_pointer_CHECK := fifo
fifo_write_side_pointer_CATCH := write side left reset with pointer

# full one entry late
fifo_late_full_FILE := rtl/common/cdc_fifo.sv
fifo_late_full_EDIT := s/(assign write_full\s+= write_pointer == )\((fetch_pointer_synced \^ pointer_t.\(DEPTH\))\);/$${1}pointer_t\x27(($${2}) + 1);/
fifo_late_full_CHECK := fifo
fifo_late_full_CATCH := write side holds

# read side fetches whether or not an entry is there
fifo_empty_fetch_FILE := rtl/common/cdc_fifo.sv
fifo_empty_fetch_EDIT := s/assign fetch = read_open && write_pointer_synced != fetch_pointer &&/assign fetch = read_open \&\&/
fifo_empty_fetch_CHECK := fifo
fifo_empty_fetch_CATCH := none written since the last reset

arbiter_read_word_FILE := rtl/shell/memory/memory_arbiter.sv
arbiter_read_word_EDIT := s/(read_data  <= recovering \? .0 : response_data\[31:0\]);/$${1} ^ {{31{words_done[9]}}, words_done == 5};/
arbiter_read_word_CHECK := reads

arbiter_error_data_FILE := rtl/shell/memory/memory_arbiter.sv
arbiter_error_data_EDIT := s/read_data  <= recovering \? .0 : response_data\[31:0\];/read_data  <= response_data[31:0];/
arbiter_error_data_CHECK := reads

arbiter_no_error_words_FILE := rtl/shell/memory/memory_arbiter.sv
arbiter_no_error_words_EDIT := s/assign deliver        = recovering \? \(tag_valid && !tag\[10\]\) :/assign deliver        = recovering ? !recovering :/
arbiter_no_error_words_CHECK := reads

arbiter_lost_count_FILE := rtl/shell/memory/memory_arbiter.sv
arbiter_lost_count_EDIT := s/lost_writes \+ lost_in_flight \+ lost_in_queue/lost_writes + lost_in_flight/
arbiter_lost_count_CHECK := counters

arbiter_no_fault_FILE := rtl/shell/memory/memory_arbiter.sv
arbiter_no_fault_EDIT := s/fault      <= 1.b1;/fault      <= fault;/
arbiter_no_fault_CHECK := counters

arbiter_offline_accept_FILE := rtl/shell/memory/memory_arbiter.sv
arbiter_offline_accept_EDIT := s/state == ARBITER_IDLE && memory_online && !recovering/state == ARBITER_IDLE \&\& !recovering/
arbiter_offline_accept_CHECK := ports

# sticky fault kept through a core reset
arbiter_fault_kept_FILE := rtl/shell/memory/memory_arbiter.sv
arbiter_fault_kept_EDIT := s/\n\s+fault\s+<= 1.b0;//
arbiter_fault_kept_CHECK := counters
arbiter_fault_kept_CATCH := memory fault still raised after the core reset

# lost-write count kept through a core reset
arbiter_lost_kept_FILE := rtl/shell/memory/memory_arbiter.sv
arbiter_lost_kept_EDIT := s/\n\s+lost_writes <= .0;//
arbiter_lost_kept_CHECK := counters
arbiter_lost_kept_CATCH := lost write words still counted after the core reset

# recovery ends only once the sticky fault is cleared
arbiter_recovery_waits_FILE := rtl/shell/memory/memory_arbiter.sv
arbiter_recovery_waits_EDIT := s/(recovering && memory_online && !tag_valid && state == ARBITER_IDLE)/$${1} \&\& !fault/
arbiter_recovery_waits_CHECK := ports
arbiter_recovery_waits_CATCH := the arbiter still recovering after 400 us

controller_next_command_FILE := rtl/shell/memory/sdram_controller.sv
controller_next_command_EDIT := s/negedge (link|command)_rst_n\) begin\n    if \(!\1_rst_n\) begin\n      next_valid /negedge rst_n) begin\n    if (!rst_n) begin\n      next_valid /
controller_next_command_CHECK := order

# DQM of byte lane 0 with the wrong polarity
controller_dqm_lane_FILE := rtl/shell/memory/sdram_controller.sv
controller_dqm_lane_EDIT := s/(pins_q\[14:0\], )~lanes_q\}/$${1}~lanes_q[3:1], lanes_q[0]}/
controller_dqm_lane_CHECK := order
controller_dqm_lane_CATCH := with byte mask

# a staged command waits for another one behind it, so the last one never runs
controller_stage_waits_FILE := rtl/shell/memory/sdram_controller.sv
controller_stage_waits_EDIT := s/(assign next_load\s+= staged_valid && )/$${1}command_valid \&\& /
controller_stage_waits_CHECK := order
controller_stage_waits_CATCH := never ran

# the BURST TERMINATE of a read one cycle late, so every read leaves one more
# beat on the pins, which the controller does not capture
controller_late_terminate_FILE := rtl/shell/memory/sdram_controller.sv
controller_late_terminate_EDIT := s/(assign issue_terminate\s+= !column_q && )end_slot;/$${1}(burst_write ? end_slot : \
	turnaround_timer == 4\x27(CAS_LATENCY + 1) \&\& !burst_active);/ \
	&& s/(command_q <= \{column_q \|\| end_slot \|\| )/$${1}issue_terminate || /s \
	&& s/(assign lookahead_slot\s+= !column_q && !end_slot)/$${1} \&\& !issue_terminate/
controller_late_terminate_CHECK := order
controller_late_terminate_CATCH := after every command had run

# ready dropped while a refresh is owed, so reads are answered with errors
controller_ready_refresh_FILE := rtl/shell/memory/sdram_controller.sv
controller_ready_refresh_EDIT := s/ready_q <= serving_q;/ready_q <= serving_q \&\& refresh_owed == 0;/
controller_ready_refresh_CHECK := reads
controller_ready_refresh_CATCH := no mem reset cut it

# the close owed to a mem reset cleared only by a PRECHARGE ALL that closed a bank
controller_close_kept_FILE := rtl/shell/memory/sdram_controller.sv
controller_close_kept_EDIT := s/else if \(precharged_all\)(\s+)close_owed <= 1.b0;/else if (precharged_all \&\& !all_closed)$${1}close_owed <= 1\x27b0;/
controller_close_kept_CHECK := ports
controller_close_kept_CATCH := memory not online after

# no PRECHARGE ALL owed to a mem reset, so rows stay open until the next refresh
controller_no_close_FILE := rtl/shell/memory/sdram_controller.sv
controller_no_close_EDIT := s/close_owed <= 1.b1;/close_owed <= close_owed;/
controller_no_close_CHECK := sdram
controller_no_close_CATCH := no PRECHARGE ALL in time

# no refresh while the mem reset is held
controller_no_refresh_in_reset_FILE := rtl/shell/memory/sdram_controller.sv
controller_no_refresh_in_reset_EDIT := s/(assign refresh_allowed\s+= init_state == INIT_DONE && refresh_owed != .0)/$${1} \&\& mem_released/
controller_no_refresh_in_reset_CHECK := sdram
controller_no_refresh_in_reset_CATCH := refresh gap

# neither close nor refresh while the mem reset is held
controller_rows_open_in_reset_FILE := rtl/shell/memory/sdram_controller.sv
controller_rows_open_in_reset_EDIT := $(controller_no_close_EDIT) && $(controller_no_refresh_in_reset_EDIT)
controller_rows_open_in_reset_CHECK := sdram
controller_rows_open_in_reset_CATCH := tRAS max

# the ports close two core cycles late
subsystem_online_slow_FILE := rtl/shell/memory/memory_subsystem.sv
subsystem_online_slow_EDIT := s/cell_sync (u_memory_online_sync|u_controller_ready_sync)/cell_sync \x23(.STAGES(4)) $${1}/g
subsystem_online_slow_CHECK := ports
subsystem_online_slow_CATCH := ports still open

# controller's command path not reset by a mem reset, so the waiting command runs after it
subsystem_link_core_only_FILE := rtl/shell/memory/memory_subsystem.sv
subsystem_link_core_only_EDIT := s/(u_link_reset \(\n\s+\.clk\s+\(mem_clk\),\n\s+\.async_rst_n \()mem_rst_n & core_rst_n/$${1}core_rst_n/
subsystem_link_core_only_CHECK := sdram
subsystem_link_core_only_CATCH := after the PRECHARGE ALL of a mem reset

# online flag tied high
subsystem_online_tied_FILE := rtl/shell/memory/memory_subsystem.sv
subsystem_online_tied_EDIT := s/assign memory_online = mem_reset_released && controller_ready;/assign memory_online = 1\x27b1;/
subsystem_online_tied_CHECK := ports
subsystem_online_tied_CATCH := the ports never closed for the mem reset

$(MEMORY_TEST_BUILD)/fault_%/tb_memory: $(MEMORY_TEST_RTL) $(MEMORY_TEST_INCLUDES) $(MEMORY_TEST_BENCH)
	@mkdir -p $(MEMORY_TEST_BUILD)/fault_$*
	perl -0pe '($($*_EDIT)) || die "FAIL: the edit of fault $* matched nothing\n"' $($*_FILE) \
		> $(MEMORY_TEST_BUILD)/fault_$*/$(notdir $($*_FILE))
	$(MEMORY_TEST_VERILATOR) -Mdir $(MEMORY_TEST_BUILD)/fault_$* -o tb_memory \
		$(filter-out $($*_FILE),$(MEMORY_TEST_RTL)) $(MEMORY_TEST_BUILD)/fault_$*/$(notdir $($*_FILE)) \
		$(MEMORY_TEST_BENCH) > $(MEMORY_TEST_BUILD)/fault_$*/verilator.log 2>&1 \
		|| { tail -30 $(MEMORY_TEST_BUILD)/fault_$*/verilator.log; exit 1; }

# Every run must fail with errors in its check and the line given. Every error
# is printed, because a check that runs at the end may be the only one to see
# the fault after others have used up the usual ten lines. The target runs
# them all and then fails if any fault was missed.
memory-test-negative: $(addprefix $(MEMORY_TEST_BUILD)/fault_,$(addsuffix /tb_memory,$(FAULTS)))
	@missed=0; \
	for entry in $(foreach fault,$(FAULTS),"$(fault)|$($(fault)_CHECK)|$($(fault)_CATCH)"); do \
		IFS='|' read -r fault check catch <<< "$$entry"; \
		log=$(MEMORY_TEST_BUILD)/fault_$$fault/memory_test.log; \
		echo "fault $$fault, to be caught by the $$check check"; \
		(cd $(MEMORY_TEST_BUILD)/fault_$$fault && ./tb_memory +seed=1 +resets=$(MEMORY_TEST_RESETS) \
			+error_limit=1000000 > memory_test.log 2>&1); status=$$?; \
		grep "^check " $$log | grep -v ": 0 errors"; \
		if [ $$status -eq 0 ]; then \
			echo "MISSED $$fault: the testbench passed"; missed=$$((missed + 1)); \
		elif ! grep -Eq "^check $$check: [1-9]" $$log; then \
			echo "MISSED $$fault: no errors in the $$check check"; missed=$$((missed + 1)); \
		elif [ -n "$$catch" ] && ! grep "ERROR" $$log | grep -qF "$$catch"; then \
			echo "MISSED $$fault: no error with '$$catch'"; missed=$$((missed + 1)); \
		elif [ -n "$$catch" ]; then \
			echo "caught: $$(grep "ERROR" $$log | grep -m1 -F "$$catch" | sed 's/^ *//')"; \
		fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "FAIL: $$missed of $(words $(FAULTS)) planted faults missed"; exit 1; fi; \
	echo "PASS: all $(words $(FAULTS)) planted faults caught by their checks"
