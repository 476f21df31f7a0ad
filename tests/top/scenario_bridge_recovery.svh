// Bridge recovery scenario

  localparam bit [15:0] REG_BRIDGE_COMMANDS = 16'h1020;
  localparam bit [15:0] REG_BRIDGE_ERRORS = 16'h1024;
  localparam bit [15:0] REG_BRIDGE_DROPPED = 16'h1028;
  localparam bit [15:0] REG_BRIDGE_CORE_RESETS = 16'h102C;
  localparam bit [15:0] REG_BRIDGE_SCRATCH = 16'h1030;
  localparam bit [31:0] ACCESS_ERROR_WORD = 32'hBADA_CCE5;
  localparam bit [31:0] RECOVERY_AREA = 32'h500_0000;

  // command words sent outside the host model's command calls
  localparam bit [31:0] WORD_SCRATCH_WRITE = 32'h0100_1030;
  localparam bit [31:0] WORD_SCRATCH_READ = 32'h0200_1030;
  localparam bit [31:0] WORD_RESET_WRITE = 32'h0100_1000;

  // Gaps around the parser's time-out and quiet time of 50,000 core cycles (1.00008 ms with the
  // reference clock 80 ppm slow). A gap inside a command stays 10 us under the time-out. A cut
  // command needs the time-out and then the quiet time before the next word is a command.
  localparam real EARLY_GAP_NS = 990.0e3;
  localparam real CUT_GAP_NS = 2050.0e3;
  localparam real SHORT_QUIET_NS = 900.0e3;
  localparam real PAUSE_NS = 1100.0e3;

  // RESET_STATUS with the PLL locked, alone and with the mem reset held
  localparam bit [31:0] STATUS_LOCKED = 32'h100;
  localparam bit [31:0] STATUS_MEM_HELD = 32'h102;
  localparam bit [31:0] OFFLINE_ADDRESS = 32'h430_0000;
  localparam real ONLINE_LIMIT_NS = 100.0e3;
  localparam real HELD_NS = 5.0e3;

  // Quiet time after a usb reset request, with 200 us over the parser's own
  localparam real FLUSH_QUIET_NS = 1200.0e3;

  // A negative run names one check, which then gets a wrong expected value. Only the part of
  // the scenario that the name begins with is run.
  string recovery_fault = "";
  int    recovery_checks = 0;
  int    recovery_extra = 0;

  typedef struct {
    bit [31:0] commands;
    bit [31:0] errors;
    bit [31:0] dropped;
    bit [31:0] core_resets;
    longint    sent;
  } recovery_counts_t;

  // +recovery_part= runs one part alone, with every check as written
  string recovery_only = "";

  function automatic bit recovery_part_runs(string part);
    if (recovery_only != "") return recovery_only == part;
    if (recovery_fault == "") return 1;
    return recovery_fault.len() > part.len() && recovery_fault.substr(0, part.len() - 1) == part;
  endfunction

  task automatic recovery_expect(string check, string what, longint seen, longint expected);
    if (recovery_fault == check) expected++;
    if (seen != expected) check_fail($sformatf("%s: %s is %0d, expected %0d", check, what, seen, expected));
    else recovery_checks++;
  endtask

  task automatic recovery_require(string check, bit condition, string failure);
    if (recovery_fault == check) condition = !condition;
    if (!condition) check_fail({check, ": ", failure});
    else recovery_checks++;
  endtask

  task automatic recovery_expect_word(string check, string what, bit [31:0] seen, bit [31:0] expected);
    if (recovery_fault == check) expected++;
    if (seen != expected) check_fail($sformatf("%s: %s reads %h, expected %h", check, what, seen, expected));
    else recovery_checks++;
  endtask

  task automatic recovery_expect_words(string check, string what, bit [31:0] seen[$],
                                       bit [31:0] expected[$]);
    int wrong = 0;
    int first = -1;
    if (recovery_fault == check) expected[0]++;
    while (seen.size() < expected.size()) seen.push_back(32'hDEAD_DEAD);
    foreach (expected[i])
      if (seen[i] != expected[i]) begin
        if (first < 0) first = i;
        wrong++;
      end
    if (wrong > 0)
      check_fail($sformatf("%s: %s has %0d wrong words, word %0d is %h, expected %h", check, what,
                           wrong, first, seen[first], expected[first]));
    else
      recovery_checks++;
  endtask

  function automatic bit [31:0] recovery_region(int region);
    return RECOVERY_AREA + 32'(region) * 32'h4000;
  endfunction

  // distinct nonzero words, never equal to a stream word
  function automatic bit [31:0] recovery_word(int region, int round, int index);
    return {4'hA, 4'(region), 24'(index * 40503 + round * 7919 + 1)};
  endfunction

  function automatic void recovery_pattern(int region, int round, int count, output bit [31:0] words[$]);
    words.delete();
    for (int index = 0; index < count; index++) words.push_back(recovery_word(region, round, index));
  endfunction

  // Data words that read as commands: a scratch write and a scratch read. A parser that took
  // them as commands would change the scratch register and answer words nobody asked for.
  function automatic void recovery_stream(int count, output bit [31:0] words[$]);
    words.delete();
    for (int index = 0; words.size() < count; index++) begin
      words.push_back(WORD_SCRATCH_WRITE);
      words.push_back({16'hC0DE, 16'(index)});
      words.push_back(WORD_SCRATCH_READ);
    end
  endfunction

  task automatic recovery_counts(output recovery_counts_t counts);
    read_register(REG_BRIDGE_DROPPED, counts.dropped);
    read_register(REG_BRIDGE_ERRORS, counts.errors);
    read_register(REG_BRIDGE_CORE_RESETS, counts.core_resets);
    read_register(REG_BRIDGE_COMMANDS, counts.commands);
    counts.sent = u_host.commands_sent;
    recovery_extra = 0;
  endtask

  // Read the counters again and check how far each moved, as one check. BRIDGE_COMMANDS must
  // have moved by the commands sent since the last reading, these reads and the cut commands
  // in recovery_extra included. A negative step leaves that counter unchecked.
  task automatic recovery_moved(string part, inout recovery_counts_t counts, input int dropped,
                                input int errors, input int core_resets);
    recovery_counts_t now;
    int extra = recovery_extra;
    int seen [4];
    int expected [4];
    recovery_counts(now);
    seen = '{int'(now.dropped - counts.dropped), int'(now.errors - counts.errors),
             int'(now.core_resets - counts.core_resets), int'(now.commands - counts.commands)};
    expected = '{dropped, errors, core_resets, int'(now.sent - counts.sent) + extra};
    for (int i = 0; i < 3; i++) if (expected[i] < 0) seen[i] = expected[i];
    if (recovery_fault == {part, "_counts"}) expected[0]++;
    if (seen != expected)
      check_fail($sformatf("%s_counts: DROPPED, ERRORS, CORE_RESETS and COMMANDS moved by %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                           part, seen[0], seen[1], seen[2], seen[3], expected[0], expected[1],
                           expected[2], expected[3]));
    else
      recovery_checks++;
    $display("%t %s: commands %0d, errors %0d, dropped %0d, core resets %0d", $realtime, part,
             now.commands, now.errors, now.dropped, now.core_resets);
    counts = now;
  endtask

  // Each cut command is dropped after the time-out and the next one after the quiet time
  // runs. A memory write cut after 70 of 100 words keeps its first chunk of 64 words.
  task automatic recovery_cut();
    recovery_counts_t counts;
    bit [31:0] old_words[$];
    bit [31:0] data[$];
    bit [31:0] expected[$];
    bit [31:0] seen[$];
    bit [31:0] command[$];
    bit [31:0] value;
    bit [31:0] scratch = 32'h7E57_0C07;

    $display("%t cut commands", $realtime);
    recovery_pattern(2, 0, 100, old_words);
    u_host.memory_write(recovery_region(2), old_words);
    write_register(REG_BRIDGE_SCRATCH, scratch);
    recovery_counts(counts);

    // register write without its data word
    u_host.send_raw('{WORD_SCRATCH_WRITE});
    recovery_extra++;
    u_host.quiet_gap(CUT_GAP_NS);
    read_register(REG_BRIDGE_SCRATCH, value);
    recovery_expect_word("cut_register_scratch", "BRIDGE_SCRATCH after the cut write", value, scratch);
    recovery_moved("cut_register", counts, 1, 0, -1);

    // memory write of 100 words cut after 70
    recovery_pattern(2, 1, 100, data);
    command.push_back({8'h04, 8'h00, 16'd100});
    command.push_back(recovery_region(2));
    for (int index = 0; index < 70; index++) command.push_back(data[index]);
    u_host.send_raw(command);
    recovery_extra++;
    u_host.quiet_gap(CUT_GAP_NS);
    u_host.memory_read(recovery_region(2), 100, seen);
    for (int index = 0; index < 100; index++) expected.push_back(index < 64 ? data[index] : old_words[index]);
    recovery_expect_words("cut_memory_contents", "area after the cut write", seen, expected);
    recovery_moved("cut_memory", counts, 1, 0, -1);
  endtask

  // Gaps just under the time-out inside a command. The memory write waits 1.98 ms in all,
  // so the count must restart at every word.
  task automatic recovery_early();
    recovery_counts_t counts;
    bit [31:0] data[$];
    bit [31:0] first[$];
    bit [31:0] rest[$];
    bit [31:0] seen[$];
    bit [31:0] value;
    bit [31:0] scratch = 32'h0E41_1E57;

    $display("%t gaps of %.0f us inside commands", $realtime, EARLY_GAP_NS / 1000.0);
    recovery_counts(counts);

    // register write completed just under 1 ms after its first word
    u_host.send_raw('{WORD_SCRATCH_WRITE});
    recovery_extra++;
    u_host.wait_sent();
    #(EARLY_GAP_NS);
    u_host.send_raw('{scratch});
    read_register(REG_BRIDGE_SCRATCH, value);
    recovery_expect_word("early_register", "BRIDGE_SCRATCH after a slow write", value, scratch);

    // memory write with two gaps
    recovery_pattern(1, 0, 70, data);
    first.push_back(recovery_region(1));
    for (int index = 0; index < 70; index++)
      if (index < 30) first.push_back(data[index]);
      else rest.push_back(data[index]);
    u_host.send_raw('{{8'h04, 8'h00, 16'd70}});
    recovery_extra++;
    u_host.wait_sent();
    #(EARLY_GAP_NS);
    u_host.send_raw(first);
    u_host.wait_sent();
    #(EARLY_GAP_NS);
    u_host.send_raw(rest);
    u_host.memory_read(recovery_region(1), 70, seen);
    recovery_expect_words("early_memory", "area after a slow write", seen, data);
    recovery_moved("early", counts, 0, 0, -1);
  endtask

  // Register group: scratch, unlisted addresses, a read-only write, and undefined opcodes each
  // dropped alone with the next command right behind them.
  task automatic recovery_counters();
    recovery_counts_t counts;
    bit [15:0] unlisted [5] = '{16'h1034, 16'h1038, 16'h103C, 16'h0FFC, 16'h1FF0};
    bit [31:0] value;
    bit [31:0] data[$];
    bit [31:0] seen[$];
    bit [31:0] words[$];
    bit [31:0] expected[$];
    int first_ticket;
    int second_ticket;
    int memory_ticket;

    $display("%t bridge register group", $realtime);
    write_register(REG_BRIDGE_SCRATCH, 32'h5C2A_7C11);
    read_register(REG_BRIDGE_SCRATCH, value);
    recovery_expect_word("counters_scratch", "BRIDGE_SCRATCH", value, 32'h5C2A_7C11);
    recovery_counts(counts);

    // unlisted addresses answer the access error and count, reads and writes alike
    foreach (unlisted[i]) begin
      read_register(unlisted[i], value);
      recovery_expect_word("counters_unlisted", $sformatf("unlisted address 0x%04x", unlisted[i]),
                           value, ACCESS_ERROR_WORD);
    end
    write_register(16'h1034, 32'h1);
    write_register(16'h1FF0, 32'h1);

    // a read-only counter ignores a write, which is no error
    write_register(REG_BRIDGE_COMMANDS, 32'h0);

    // undefined opcodes 0x00, 0x06, 0xFF, 0x80 and 0x07, each with a command right behind it
    recovery_pattern(0, 0, 8, data);
    u_host.send_raw('{32'h0000_0000});
    first_ticket = u_host.post_register_read(REG_BRIDGE_SCRATCH);
    u_host.send_raw('{32'h0600_1030});
    write_register(REG_BRIDGE_SCRATCH, 32'h0FF0_0FF0);
    u_host.send_raw('{32'hFF00_1034});
    second_ticket = u_host.post_register_read(REG_BRIDGE_SCRATCH);
    u_host.send_raw('{32'h80AB_CDEF});
    u_host.memory_write(recovery_region(0), data);
    u_host.send_raw('{32'h0700_0002});
    memory_ticket = u_host.post_memory_read(recovery_region(0), 8);
    u_host.take_response(first_ticket, seen);
    u_host.take_response(second_ticket, words);
    foreach (words[i]) seen.push_back(words[i]);
    u_host.take_response(memory_ticket, words);
    foreach (words[i]) seen.push_back(words[i]);
    expected = '{32'h5C2A_7C11, 32'h0FF0_0FF0};
    foreach (data[i]) expected.push_back(data[i]);
    recovery_expect_words("counters_undefined", "responses of the commands behind undefined opcodes",
                          seen, expected);

    // one command of the last opcode, answered with two words an entry
    u_host.trace_read(1, seen);
    recovery_expect("counters_trace", "trace read of one entry, words", seen.size(), 2);
    recovery_moved("counters", counts, 5, 7, 0);
  endtask

  // The host stops reading for longer than the time-out while command words wait in the
  // FT601. The first pause comes inside a long read. The second starts before a short read,
  // so that the parser can go on into a memory write longer than the command FIFO while the
  // read's response waits.
  task automatic recovery_pause();
    recovery_counts_t counts;
    bit [31:0] long_data[$];
    bit [31:0] write_data[$];
    bit [31:0] seen[$];
    bit [31:0] words[$];
    bit [31:0] expected[$];
    int long_ticket;
    int back_ticket;
    int scratch_ticket;
    int short_ticket;
    int tail_ticket;
    bit [31:0] tail_data[$];
    longint given;
    int waiting;

    $display("%t host stops reading for %.0f us", $realtime, PAUSE_NS / 1000.0);
    recovery_pattern(3, 0, 2048, long_data);
    u_host.memory_write(recovery_region(3), long_data);
    write_register(REG_BRIDGE_SCRATCH, 32'h9A05_E000);
    recovery_counts(counts);

    // pause inside a read of 2,048 words
    recovery_pattern(4, 0, 1000, write_data);
    given = u_host.words_given;
    long_ticket = u_host.post_memory_read(recovery_region(3), 2048);
    u_host.memory_write(recovery_region(4), write_data);
    back_ticket = u_host.post_memory_read(recovery_region(4), 1000);
    scratch_ticket = u_host.post_register_read(REG_BRIDGE_SCRATCH);
    wait (u_host.words_given >= given + 256);
    u_host.read_paused = 1;
    #(PAUSE_NS);
    waiting = u_host.to_device.size();
    u_host.read_paused = 0;
    $display("%t reading again, %0d command words waited in the FT601", $realtime, waiting);
    recovery_require("pause_long_waiting", waiting > 0, "no command word waited in the FT601 during the pause");
    u_host.take_response(long_ticket, seen);
    u_host.take_response(back_ticket, words);
    foreach (words[i]) seen.push_back(words[i]);
    u_host.take_response(scratch_ticket, words);
    foreach (words[i]) seen.push_back(words[i]);
    expected = long_data;
    foreach (write_data[i]) expected.push_back(write_data[i]);
    expected.push_back(32'h9A05_E000);
    recovery_expect_words("pause_long_responses", "read of 2048 words, read-back of the write and scratch",
                          seen, expected);

    // pause from the start of a read of 256 words
    recovery_pattern(5, 1, 1000, write_data);
    recovery_pattern(10, 1, 600, tail_data);
    u_host.read_paused = 1;
    short_ticket = u_host.post_memory_read(recovery_region(3), 256);
    u_host.memory_write(recovery_region(5), write_data);
    back_ticket = u_host.post_memory_read(recovery_region(5), 1000);
    u_host.memory_write(recovery_region(10), tail_data);
    tail_ticket = u_host.post_memory_read(recovery_region(10), 600);
    #(PAUSE_NS);
    waiting = u_host.to_device.size();
    u_host.read_paused = 0;
    $display("%t reading again, %0d command words waited in the FT601", $realtime, waiting);
    recovery_require("pause_short_waiting", waiting > 0, "no command word waited in the FT601 during the pause");
    expected.delete();
    for (int index = 0; index < 256; index++) expected.push_back(long_data[index]);
    foreach (write_data[i]) expected.push_back(write_data[i]);
    foreach (tail_data[i]) expected.push_back(tail_data[i]);
    u_host.take_response(short_ticket, seen);
    u_host.take_response(back_ticket, words);
    foreach (words[i]) seen.push_back(words[i]);
    u_host.take_response(tail_ticket, words);
    foreach (words[i]) seen.push_back(words[i]);
    recovery_expect_words("pause_short_responses", "read of 256 words and read-backs of both writes",
                          seen, expected);
    recovery_moved("pause", counts, 0, 0, -1);
  endtask

  // A usb reset from RESET_CONTROL comes right before a long memory write whose data keeps
  // streaming. The words behind the reset write are flushed, so the write never starts, and
  // nothing sent before 1 ms of quiet may run.
  task automatic recovery_usb();
    recovery_counts_t counts;
    bit [31:0] old_words[$];
    bit [31:0] stream[$];
    bit [31:0] data[$];
    bit [31:0] seen[$];
    bit [31:0] value;
    bit [31:0] scratch = 32'h05B0_5E7A;
    longint unowed = u_host.unowed_words;
    longint taken_at_release = -1;
    recovery_counts_t now;
    int extra;
    int started;

    $display("%t usb reset from RESET_CONTROL with words streaming", $realtime);
    recovery_pattern(6, 0, 256, old_words);
    u_host.memory_write(recovery_region(6), old_words);
    write_register(REG_BRIDGE_SCRATCH, scratch);
    u_host.send_raw('{32'h0000_0000});
    read_register(16'h1FF0, value);
    recovery_counts(counts);

    // reset pulse, then a memory write of 65,535 words of which 2,000 come
    u_host.quiet_after_reset = 0;
    recovery_stream(2000, data);
    stream = '{WORD_RESET_WRITE, 32'h40, 32'h0400_FFFF, recovery_region(6)};
    foreach (data[i]) stream.push_back(data[i]);
    fork
      begin
        @(posedge dut.usb_rst_n);
        taken_at_release = u_host.words_taken;
      end
    join_none
    u_host.send_raw(stream);
    recovery_extra++;
    u_host.wait_sent();
    recovery_require("usb_streaming", taken_at_release >= 0 && u_host.words_taken > taken_at_release,
                     "no word was taken after the usb reset");

    // a whole write and read of the scratch register after a gap shorter than the quiet time
    #(SHORT_QUIET_NS);
    u_host.send_raw('{WORD_SCRATCH_WRITE, 32'hBAD0_0001, WORD_SCRATCH_READ});
    u_host.quiet_gap(u_host.quiet_ns);
    u_host.quiet_after_reset = 1;
    $display("%t %0d words sent since the reset write, host quiet for %.0f us", $realtime,
             stream.size() + 3, u_host.quiet_ns / 1000.0);

    read_register(REG_BRIDGE_SCRATCH, value);
    recovery_expect_word("usb_scratch", "BRIDGE_SCRATCH after the discarded words", value, scratch);
    u_host.memory_read(recovery_region(6), 256, seen);
    recovery_expect_words("usb_memory", "area behind the flushed write", seen, old_words);

    // The memory write counts as started if BRIDGE_COMMANDS took it.
    extra = recovery_extra;
    recovery_counts(now);
    started = int'(now.commands - counts.commands) - int'(now.sent - counts.sent) - extra;
    $display("%t the memory write behind the reset write was %s", $realtime,
             started == 0 ? "flushed" : $sformatf("counted %0d times", started));
    recovery_require("usb_started", started == 0,
                     $sformatf("BRIDGE_COMMANDS moved by %0d more than the commands sent", started));
    recovery_expect_words("usb_counts", "steps of DROPPED, ERRORS and CORE_RESETS",
                          '{now.dropped - counts.dropped, now.errors - counts.errors,
                            now.core_resets - counts.core_resets}, '{32'h0, 32'h0, 32'h0});
    recovery_expect("usb_unowed", "response words that no command asked for", u_host.unowed_words - unowed, 0);

    // commands work again
    write_register(REG_BRIDGE_SCRATCH, ~scratch);
    read_register(REG_BRIDGE_SCRATCH, value);
    recovery_expect_word("usb_after", "BRIDGE_SCRATCH written after the recovery", value, ~scratch);
  endtask

  // Words behind a REGISTER_WRITE of RESET_CONTROL with the usb bit are flushed. None of them
  // runs or counts, and no response comes for a read among them. BRIDGE_COMMANDS moves by the
  // reset write, the scratch read after the quiet time and the four counter reads, 6 in all.
  task automatic recovery_flush_register();
    recovery_counts_t counts;
    bit [31:0] value;
    bit [31:0] scratch = 32'h3C5A_F00D;
    longint unowed;

    $display("%t register commands behind a usb reset request", $realtime);
    write_register(REG_BRIDGE_SCRATCH, scratch);
    read_register(REG_BRIDGE_SCRATCH, value);
    recovery_expect_word("flush_register_before", "BRIDGE_SCRATCH before the usb reset", value, scratch);
    recovery_counts(counts);
    unowed = u_host.unowed_words;

    // reset write, scratch write, scratch read and scratch write in one stream
    u_host.send_raw('{WORD_RESET_WRITE, 32'h40, WORD_SCRATCH_WRITE, ~scratch, WORD_SCRATCH_READ,
                      WORD_SCRATCH_WRITE, scratch ^ 32'h5555});
    recovery_extra++;
    u_host.quiet_gap(FLUSH_QUIET_NS);

    read_register(REG_BRIDGE_SCRATCH, value);
    recovery_expect_word("flush_register_scratch", "BRIDGE_SCRATCH after the flushed writes", value,
                         scratch);
    recovery_expect("flush_register_unowed", "response words that no command asked for",
                    u_host.unowed_words - unowed, 0);
    recovery_moved("flush_register", counts, 0, 0, 0);
  endtask

  // A memory write of one or two words right behind the reset write. The area keeps its old
  // contents and BRIDGE_COMMANDS moves by the reset write and the reads only.
  task automatic recovery_flush_memory(string part, int count);
    recovery_counts_t counts;
    bit [31:0] old_words[$];
    bit [31:0] data[$];
    bit [31:0] seen[$];
    bit [31:0] stream[$];

    $display("%t memory write of %0d words behind a usb reset request", $realtime, count);
    recovery_pattern(14, count, 4, old_words);
    u_host.memory_write(recovery_region(14), old_words);
    u_host.memory_read(recovery_region(14), 4, seen);
    recovery_expect_words({part, "_before"}, "area before the usb reset", seen, old_words);
    recovery_counts(counts);

    // reset write and memory write in one stream
    recovery_pattern(14, 8 + count, count, data);
    stream = '{WORD_RESET_WRITE, 32'h40, {8'h04, 8'h00, 16'(count)}, recovery_region(14)};
    foreach (data[i]) stream.push_back(data[i]);
    u_host.send_raw(stream);
    recovery_extra++;
    u_host.quiet_gap(FLUSH_QUIET_NS);

    u_host.memory_read(recovery_region(14), 4, seen);
    recovery_expect_words({part, "_memory"}, "area behind the flushed write", seen, old_words);
    recovery_moved(part, counts, 0, 0, 0);
  endtask

  task automatic recovery_flush();
    recovery_flush_register();
    recovery_flush_memory("flush_one", 1);
    recovery_flush_memory("flush_two", 2);
  endtask

  // A response that ran out of time leaves the bridge stuck behind a command, and every later
  // response would wait out its own limit, so the run ends here.
  task automatic recovery_answering(string check, int host_errors);
    recovery_require(check, u_host.errors == host_errors,
                     $sformatf("the bridge stopped answering, %0d responses ran out of time",
                               u_host.errors - host_errors));
    if (u_host.errors != host_errors) begin
      $display("%t bridge recovery stopped at %s", $realtime, check);
      finish_checks("bridge_recovery");
    end
  endtask

  // No register shows the controller back after a mem reset, so the testbench watches it.
  task automatic recovery_wait_online(string check);
    real start = $realtime;
    while (!dut.u_memory.memory_online && $realtime - start < ONLINE_LIMIT_NS) #(200);
    recovery_require(check, dut.u_memory.memory_online,
                     $sformatf("memory not online %.0f us after the mem reset was released",
                               ONLINE_LIMIT_NS / 1000.0));
    $display("%t memory online %.1f us after the release", $realtime, ($realtime - start) / 1000.0);
  endtask

  // A memory read and then a memory write sent while a mem reset is held, each followed by the
  // write that releases it. Neither may wait for the memory: the read answers zeros, the write
  // is dropped, each counts once in BRIDGE_ERRORS, and the release behind it takes effect.
  task automatic recovery_offline();
    recovery_counts_t counts;
    bit [31:0] old_words[$];
    bit [31:0] data[$];
    bit [31:0] seen[$];
    bit [31:0] words[$];
    bit [31:0] value;
    int host_errors = u_host.errors;
    int read_ticket;
    int status_ticket;

    $display("%t memory commands while the mem reset is held", $realtime);
    recovery_pattern(11, 0, 4, old_words);
    u_host.memory_write(OFFLINE_ADDRESS, old_words);
    recovery_counts(counts);

    // read of 4 words behind the held reset, then the release
    write_register(REG_RESET_CONTROL, 32'h2);
    read_register(REG_RESET_STATUS, value);
    recovery_expect_word("offline_read_held", "RESET_STATUS with the mem reset held", value,
                         STATUS_MEM_HELD);
    read_ticket = u_host.post_memory_read(OFFLINE_ADDRESS, 4);
    write_register(REG_RESET_CONTROL, 32'h0);
    status_ticket = u_host.post_register_read(REG_RESET_STATUS);
    u_host.take_response(read_ticket, seen);
    if (u_host.errors == host_errors) u_host.take_response(status_ticket, words);
    recovery_answering("offline_read_answered", host_errors);
    recovery_expect_words("offline_read_words", "read sent with the mem reset held", seen,
                          '{32'h0, 32'h0, 32'h0, 32'h0});
    recovery_expect_word("offline_read_released", "RESET_STATUS after the release", words[0],
                         STATUS_LOCKED);
    recovery_wait_online("offline_read_online");
    recovery_moved("offline_read", counts, 0, 1, 0);
    u_host.memory_read(OFFLINE_ADDRESS, 4, seen);
    recovery_expect_words("offline_read_after", "area read once the memory is back", seen,
                          old_words);

    // write of 4 words behind the held reset, then the release
    recovery_counts(counts);
    write_register(REG_RESET_CONTROL, 32'h2);
    read_register(REG_RESET_STATUS, value);
    recovery_expect_word("offline_write_held", "RESET_STATUS with the mem reset held", value,
                         STATUS_MEM_HELD);
    recovery_pattern(11, 1, 4, data);
    u_host.memory_write(OFFLINE_ADDRESS, data);
    write_register(REG_RESET_CONTROL, 32'h0);
    read_register(REG_RESET_STATUS, value);
    recovery_answering("offline_write_answered", host_errors);
    recovery_expect_word("offline_write_released", "RESET_STATUS after the release", value,
                         STATUS_LOCKED);
    recovery_wait_online("offline_write_online");
    u_host.memory_read(OFFLINE_ADDRESS, 4, seen);
    recovery_expect_words("offline_write_dropped", "area after the write sent with the mem reset held",
                          seen, old_words);
    recovery_moved("offline_write", counts, 0, 1, 0);

    // ordinary write and read
    recovery_pattern(11, 2, 4, data);
    u_host.memory_write(OFFLINE_ADDRESS, data);
    u_host.memory_read(OFFLINE_ADDRESS, 4, seen);
    recovery_expect_words("offline_after", "area written once the memory is back", seen, data);
  endtask

  // A host consumer polls memory with short reads, and a mem reset is asserted and released
  // between them. Polls before the reset read data and polls while it is held read zeros. A
  // poll right after the release waits for the memory and reads data, so only the polls made
  // while the reset was held count, each once in BRIDGE_ERRORS.
  task automatic recovery_poll();
    localparam int POLLS = 8;
    recovery_counts_t counts;
    bit [31:0] data[$];
    bit [31:0] seen[$];
    bit [31:0] words[$];
    bit [31:0] status;
    int host_errors = u_host.errors;
    int tickets[$];
    int status_ticket;
    int failed_reads = 0;
    int bad [3] = '{0, 0, 0};

    $display("%t polls of 8 words across a mem reset", $realtime);
    recovery_pattern(12, 0, 8 * POLLS, data);
    u_host.memory_write(recovery_region(12), data);
    recovery_counts(counts);

    // polls before the reset, while it is held and after the release
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 1) write_register(REG_RESET_CONTROL, 32'h2);
      if (phase == 2) begin
        write_register(REG_RESET_CONTROL, 32'h0);
        status_ticket = u_host.post_register_read(REG_RESET_STATUS);
      end
      for (int poll = 0; poll < POLLS; poll++)
        tickets.push_back(u_host.post_memory_read(recovery_region(12) + 32'(poll * 32), 8));
    end

    // Take the responses in order, stopping at the first that never came.
    foreach (tickets[i]) begin
      int phase = i / POLLS;
      int poll = i % POLLS;
      bit zeros = 0;
      if (u_host.errors != host_errors) break;
      if (i == 2 * POLLS) u_host.take_response(status_ticket, words);
      if (u_host.errors != host_errors) break;
      u_host.take_response(tickets[i], seen);
      if (u_host.errors != host_errors) break;
      if (i == 2 * POLLS) status = words[0];
      for (int word = 0; word < 8; word++) begin
        bit [31:0] expected = data[poll * 8 + word];
        if (seen[word] == 0) zeros = 1;
        if (phase == 0 && seen[word] != expected || phase == 1 && seen[word] != 0 ||
            phase == 2 && seen[word] != expected)
          bad[phase]++;
      end
      failed_reads += zeros;
    end
    recovery_answering("poll_answered", host_errors);
    $display("%t %0d of %0d polls read zeros", $realtime, failed_reads, 3 * POLLS);
    recovery_expect("poll_before", "words of the polls before the reset other than data", bad[0], 0);
    recovery_expect("poll_held", "words of the polls with the reset held other than zero", bad[1], 0);
    recovery_expect("poll_after", "words of the polls after the release other than data", bad[2], 0);
    recovery_expect_word("poll_released", "RESET_STATUS after the release", status, STATUS_LOCKED);
    recovery_wait_online("poll_online");
    recovery_moved("poll", counts, 0, POLLS, 0);
    u_host.memory_read(recovery_region(12), 8 * POLLS, seen);
    recovery_expect_words("poll_memory", "polled area read once the memory is back", seen, data);
  endtask

  // The write that ends a mem reset, with memory commands right behind it in one stream. Only
  // a chunk due while RESET_CONTROL bit 1 reads 1 is answered without the arbiter, so these
  // wait for the controller and run normally. The area is OFFLINE_ADDRESS.
  task automatic recovery_release_case(string part, bit with_write);
    recovery_counts_t counts;
    bit [31:0] old_words[$];
    bit [31:0] data[$];
    bit [31:0] expected[$];
    bit [31:0] seen[$];
    bit [31:0] words[$];
    bit [31:0] value;
    int host_errors = u_host.errors;
    int read_ticket;
    int errors_ticket;
    real released;

    // known contents
    recovery_pattern(13, with_write ? 0 : 2, 4, old_words);
    u_host.memory_write(OFFLINE_ADDRESS, old_words);
    u_host.memory_read(OFFLINE_ADDRESS, 4, seen);
    recovery_expect_words({part, "_before"}, "area before the mem reset", seen, old_words);

    // hold the mem reset, then send nothing for a while
    write_register(REG_RESET_CONTROL, 32'h2);
    read_register(REG_RESET_STATUS, value);
    recovery_expect_word({part, "_held"}, "RESET_STATUS with the mem reset held", value,
                         STATUS_MEM_HELD);
    recovery_counts(counts);
    #(HELD_NS);

    // release, memory commands and BRIDGE_ERRORS in one stream
    if (with_write) recovery_pattern(13, 1, 4, data);
    released = $realtime;
    write_register(REG_RESET_CONTROL, 32'h0);
    if (with_write) u_host.memory_write(OFFLINE_ADDRESS, data);
    read_ticket = u_host.post_memory_read(OFFLINE_ADDRESS, 4);
    errors_ticket = u_host.post_register_read(REG_BRIDGE_ERRORS);
    u_host.take_response(read_ticket, seen);
    if (u_host.errors == host_errors) u_host.take_response(errors_ticket, words);
    $display("%t read behind the release answered after %.1f us", $realtime,
             ($realtime - released) / 1000.0);
    recovery_answering({part, "_answered"}, host_errors);
    expected = with_write ? data : old_words;
    recovery_expect_words({part, "_words"}, with_write ? "read behind the release and the write" :
                          "read behind the release", seen, expected);
    recovery_expect({part, "_errors"}, "BRIDGE_ERRORS step in the stream", int'(words[0] - counts.errors), 0);
    recovery_moved(part, counts, 0, 0, 0);
  endtask

  task automatic recovery_release();
    $display("%t memory commands right behind the release of a mem reset", $realtime);
    recovery_release_case("release_write", 1);
    recovery_release_case("release_read", 0);
  endtask

  // A mem reset behind a long read may answer some of its words with read_error, which counts
  // the read once. The core reset that clears the memory fault counts in BRIDGE_CORE_RESETS
  // and leaves the bridge registers alone.
  task automatic recovery_core();
    recovery_counts_t counts;
    bit [31:0] data[$];
    bit [31:0] seen[$];
    bit [31:0] value;
    bit [31:0] scratch = 32'hC0DE_5C00;
    int ticket;
    int zeros = 0;
    int wrong = 0;

    $display("%t mem and core resets", $realtime);
    recovery_pattern(7, 0, 1024, data);
    u_host.memory_write(recovery_region(7), data);
    write_register(REG_BRIDGE_SCRATCH, scratch);
    u_host.send_raw('{32'h0000_0000});
    read_register(16'h1FF0, value);
    recovery_counts(counts);

    // mem reset right behind a read of 1,024 words
    ticket = u_host.post_memory_read(recovery_region(7), 1024);
    write_register(REG_RESET_CONTROL, 32'h2);
    #(5000);
    write_register(REG_RESET_CONTROL, 32'h0);
    u_host.take_response(ticket, seen);
    foreach (data[i])
      if (i >= seen.size() || seen[i] != data[i] && seen[i] != 0) wrong++;
      else if (seen[i] == 0) zeros++;
    $display("%t read behind the mem reset: %0d words answered with read_error", $realtime, zeros);
    recovery_expect("core_read_words", "words of the read neither data nor zero", wrong, 0);
    read_register(REG_MEMORY_STATUS, value);
    recovery_expect("core_memory_fault", "MEMORY_STATUS bit 0 after the mem reset", value[0], 1);

    // core reset, with the host model waiting out the quiet time after it
    write_register(REG_RESET_CONTROL, 32'h1);
    wait_ready();
    read_register(REG_MEMORY_STATUS, value);
    recovery_expect("core_fault_cleared", "MEMORY_STATUS bit 0 after the core reset", value[0], 0);
    read_register(REG_BRIDGE_SCRATCH, value);
    recovery_expect_word("core_scratch", "BRIDGE_SCRATCH after the core reset", value, scratch);
    recovery_moved("core", counts, 0, zeros > 0, 1);
  endtask

  // Reset pin pulsed while a long memory write streams in. Every bridge register starts again
  // from zero, and nothing sent until 1 ms of quiet runs.
  task automatic recovery_pin();
    bit [31:0] stream[$];
    bit [31:0] data[$];
    bit [31:0] seen[$];
    bit [31:0] value;
    bit [31:0] first;
    longint unowed = u_host.unowed_words;
    longint sent;
    int waiting;
    bit [15:0] zeroed [4] = '{REG_BRIDGE_DROPPED, REG_BRIDGE_ERRORS, REG_BRIDGE_CORE_RESETS,
                               REG_BRIDGE_SCRATCH};
    bit [31:0] words[$];

    $display("%t reset pin pulsed with words streaming", $realtime);
    write_register(REG_BRIDGE_SCRATCH, 32'h9157_0000);
    u_host.send_raw('{32'h0000_0000});
    read_register(16'h1FF0, value);

    // a memory write streaming through the pulse and after it
    u_host.quiet_after_reset = 0;
    recovery_stream(3000, data);
    stream = '{32'h0400_FFFF, recovery_region(8)};
    foreach (data[i]) stream.push_back(data[i]);
    u_host.send_raw(stream);
    #(15000);
    reset_button_n = 0;
    waiting = u_host.to_device.size();
    #(2000);
    reset_button_n = 1;
    u_host.wait_sent();
    $display("%t %0d words were still to come when the pin was pulsed", $realtime, waiting);
    recovery_require("pin_streaming", waiting > 0, "every word was taken before the pin was pulsed");
    #(SHORT_QUIET_NS);
    u_host.send_raw('{WORD_SCRATCH_WRITE, 32'hBAD0_0002, WORD_SCRATCH_READ});
    u_host.quiet_gap(u_host.quiet_ns);
    u_host.quiet_after_reset = 1;
    $display("%t host quiet for %.0f us", $realtime, u_host.quiet_ns / 1000.0);

    // registers from zero, BRIDGE_COMMANDS with at most its own read
    sent = u_host.commands_sent;
    read_register(REG_BRIDGE_COMMANDS, first);
    $display("%t BRIDGE_COMMANDS reads %0d on its first read after the pin reset", $realtime, first);
    recovery_require("pin_commands_first", first <= 1,
                     $sformatf("BRIDGE_COMMANDS reads %0d on its first read after the pin reset, expected 0 or 1",
                               first));
    foreach (zeroed[i]) begin
      read_register(zeroed[i], value);
      seen.push_back(value);
    end
    recovery_expect_words("pin_registers", "DROPPED, ERRORS, CORE_RESETS and SCRATCH after the pin reset",
                          seen, '{32'h0, 32'h0, 32'h0, 32'h0});
    read_register(REG_BRIDGE_COMMANDS, value);
    recovery_expect("pin_commands", "BRIDGE_COMMANDS step", int'(value - first),
                    u_host.commands_sent - sent - 1);
    recovery_expect("pin_unowed", "response words that no command asked for", u_host.unowed_words - unowed, 0);

    // commands work again
    wait_ready();
    write_register(REG_BRIDGE_SCRATCH, 32'h9157_0001);
    recovery_pattern(9, 0, 16, data);
    u_host.memory_write(recovery_region(9), data);
    read_register(REG_BRIDGE_SCRATCH, value);
    u_host.memory_read(recovery_region(9), 16, words);
    seen = '{value};
    foreach (words[i]) seen.push_back(words[i]);
    data.push_front(32'h9157_0001);
    recovery_expect_words("pin_after", "scratch and memory read after the recovery", seen, data);
  endtask

  task automatic scenario_bridge_recovery();
    real start;
    bit [31:0] value;
    if ($value$plusargs("recovery_fault=%s", recovery_fault))
      $display("negative run: the %s check gets a wrong expected value", recovery_fault);
    if ($value$plusargs("recovery_part=%s", recovery_only))
      $display("the %s part runs alone", recovery_only);

    // A negative run needs no rings. A full run starts with a little traffic, so the block is
    // known to work before the bridge is pushed.
    if (recovery_fault != "") begin
      power_up();
      read_register(REG_ID, value);
      if (value != BLOCK_ID) check_fail($sformatf("ID reads %h", value));
    end else begin
      bring_up();
      open_connections(8, 8);
      set_traffic(0, 120, 0);
      traffic(1);
      #(20000);
      traffic(0);
      drain(200000.0);
      compare_state();
    end

    start = $realtime;
    if (recovery_part_runs("counters")) recovery_counters();
    if (recovery_part_runs("early")) recovery_early();
    if (recovery_part_runs("cut")) recovery_cut();
    if (recovery_part_runs("pause")) recovery_pause();
    if (recovery_part_runs("offline")) recovery_offline();
    if (recovery_part_runs("poll")) recovery_poll();
    if (recovery_part_runs("release")) recovery_release();
    if (recovery_part_runs("usb")) recovery_usb();
    if (recovery_part_runs("flush")) recovery_flush();
    if (recovery_part_runs("core")) recovery_core();
    if (recovery_part_runs("pin")) recovery_pin();
    $display("%t %0d recovery checks passed in %.0f us", $realtime, recovery_checks,
             ($realtime - start) / 1000.0);

    #(2000);
    if (u_host.unowed_words != 0 || u_host.owed.size() != 0 || u_host.to_device.size() != 0)
      check_fail($sformatf("bridge left %0d words that no command asked for, %0d responses owed, %0d command words unread",
                           u_host.unowed_words, u_host.owed.size(), u_host.to_device.size()));
    finish_checks("bridge_recovery");
  endtask
