// Stale replay scenario

  localparam int REPLAY_CONNECTIONS = 16;
  localparam int REPLAY_WINDOW = 32;
  localparam bit [31:0] REPLAY_INJECT = 32'd64 << 8;
  localparam real REPLAY_LIMIT_NS = 4.0e6;

  // Good returns to wait for. At 64 stale replays per 256 returns this gives about 512
  // replays, and an emulator that keeps one handle in 64 has 32 of them to replay.
  int replay_target = 2048;

  // A negative run names one check, which then gets a wrong expected value
  string replay_fault = "";
  int    replay_checks = 0;

  // Emulator 0's returns as written to its ring. A handle written for the first time must be
  // granted now, and a later copy of it is a replay of a handle returned earlier.
  bit     replay_watch = 0;
  bit     replay_returned [bit [31:0]];
  longint replay_good = 0;
  longint replay_repeats = 0;
  longint replay_unknown = 0;

  task automatic replay_require(string check, bit condition, string failure);
    if (replay_fault == check) condition = !condition;
    if (!condition) check_fail({check, ": ", failure});
    else replay_checks++;
  endtask

  task automatic replay_expect_counts(string check, string what, longint seen[$], longint expected[$]);
    string seen_text = "";
    string expected_text = "";
    if (replay_fault == check) expected[0]++;
    foreach (seen[i]) begin
      seen_text = {seen_text, $sformatf(" %0d", seen[i])};
      expected_text = {expected_text, $sformatf(" %0d", expected[i])};
    end
    if (seen != expected)
      check_fail($sformatf("%s: %s are%s, expected%s", check, what, seen_text, expected_text));
    else
      replay_checks++;
  endtask

  // Sort one written handle. Only the first ten strays are reported on their own.
  function automatic void replay_word(bit [31:0] handle);
    int id = int'(handle[14:0]);
    bit returned = replay_returned.exists(handle);
    bit granted = !handle[15] && grants[id].valid && grant_generation[id] == handle[31:16];
    bit known = returned || granted;
    if (returned) begin
      replay_repeats++;
    end else if (granted) begin
      replay_good++;
      replay_returned[handle] = 1;
    end else begin
      replay_unknown++;
    end
    if (replay_fault == "replay_handle") known = !known;
    if (!known && replay_unknown <= 10)
      check_fail($sformatf("replay_handle: emulator 0 wrote %h, neither granted nor returned by it before, after %0d good returns and %0d replays",
                           handle, replay_good, replay_repeats));
  endfunction

  always @(negedge core_clk)
    if (replay_watch && dut.return_valid[0]) replay_word(dut.return_handle[0]);

  task automatic scenario_stale_replay();
    bit refused;
    bit [31:0] emulator [4];
    bit [31:0] block [4];
    longint lowest;
    longint highest;
    real start;

    if ($value$plusargs("replay_fault=%s", replay_fault))
      $display("negative run: the %s check gets a wrong expected value", replay_fault);
    if ($value$plusargs("replay_returns=%d", replay_target)) ;

    // emulator 0 with stale replays only, on 16 connections of port 0 and ring 0
    bring_up();
    write_register(emulator_register(0, 8), REPLAY_INJECT);
    write_register(emulator_register(0, 0), 32'd3);
    active.delete();
    u_phy0.connections.delete();
    u_phy1.connections.delete();
    for (int index = 0; index < REPLAY_CONNECTIONS; index++) begin
      int connection = index * 37 % 4096;
      configure(connection, 1, 0, 0, REPLAY_WINDOW, refused);
      if (refused) check_fail($sformatf("configuration of connection %0d refused", connection));
      active.push_back(connection);
      u_phy0.connections.push_back(connection);
    end
    $display("%t %0d connections on port 0 and ring 0, window %0d, EMU0_INJECT %h", $realtime,
             REPLAY_CONNECTIONS, REPLAY_WINDOW, REPLAY_INJECT);

    // short frames until emulator 0 has written enough good returns
    set_traffic(0, 30, 0);
    replay_watch = 1;
    start = $realtime;
    u_phy0.traffic_on = 1;
    while (replay_good < longint'(replay_target) && $realtime - start < REPLAY_LIMIT_NS) begin
      #(50000);
      $display("%t emulator 0 wrote %0d good returns and %0d replays", $realtime, replay_good,
               replay_repeats);
    end
    u_phy0.traffic_on = 0;
    replay_require("replay_traffic", replay_good >= longint'(replay_target),
                   $sformatf("%0d good returns of emulator 0 in %.0f us, expected %0d", replay_good,
                             REPLAY_LIMIT_NS / 1000.0, replay_target));
    drain(400000.0);

    // let the last replays reach the block
    #(20000);
    replay_watch = 0;
    $display("%t emulator 0 wrote %0d good returns, %0d replays and %0d other handles", $realtime,
             replay_good, replay_repeats, replay_unknown);

    // the emulator's own counts of what it wrote
    for (int index = 0; index < 4; index++)
      read_register(emulator_register(0, 16'h10 + index * 4), emulator[index]);
    replay_expect_counts("replay_emulator", "EMU0_RETURNED, EMU0_DUPLICATES, EMU0_STALE and EMU0_MALFORMED",
                         '{emulator[0], emulator[1], emulator[2], emulator[3]},
                         '{replay_good, 0, replay_repeats, 0});

    // Replays follow the configured rate of 64 in 256 returns. The first 128 returns are allowed
    // to pass without one, while the emulator has kept few handles.
    lowest = longint'(emulator[0]) / 4 - 32;
    highest = longint'(emulator[0]) / 4 + 1;
    replay_require("replay_rate", longint'(emulator[2]) >= lowest && longint'(emulator[2]) <= highest,
                   $sformatf("EMU0_STALE is %0d for %0d good returns, expected %0d to %0d", emulator[2],
                             emulator[0], lowest, highest));

    // Every good return is accepted and every replay rejected by a bank, none as malformed.
    read_counter(COUNTER_RETURN_ACCEPTED, block[0]);
    read_counter(COUNTER_RETURN_MALFORMED, block[1]);
    read_counter(COUNTER_RETURN_NOT_GRANTED, block[2]);
    read_counter(COUNTER_RETURN_STALE, block[3]);
    $display("%t replays rejected as not granted %0d, as stale %0d", $realtime, block[2], block[3]);
    replay_expect_counts("replay_verdicts", "RETURN_ACCEPTED, RETURN_MALFORMED and RETURN_NOT_GRANTED + RETURN_STALE",
                         '{block[0], block[1], block[2] + block[3]}, '{emulator[0], 0, emulator[2]});

    $display("%t %0d stale replay checks passed", $realtime, replay_checks);
    compare_state();
    finish_checks("stale_replay");
  endtask
