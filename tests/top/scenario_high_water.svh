// High-water scenario

  // A negative run names one check here, which is then given a wrong expected value.
  string high_water_fault = "";

  function automatic bit high_water_fault_is(string name);
    return high_water_fault == name;
  endfunction

  // results of the record commands, for the log
  int high_water_reads = 0;
  int high_water_read_clears = 0;
  int high_water_peaks = 0;
  int high_water_largest = 0;
  int high_water_values [int];
  int high_water_turn = 0;

  // Run one record command and check what it returns against the model's record at the
  // command's place in its engine's arbiter order.
  task automatic high_water_command(int connection, bit clear, bit final_read = 0);
    bit refused;
    bit [31:0] state0;
    bit [31:0] state1;
    bit [31:0] state4;
    int expected_mark;
    int expected_outstanding;
    string name = {final_read ? "final " : "", clear ? "read-and-clear" : "read"};

    command_record.valid = 0;
    write_register(REG_CONN_INDEX, 32'(connection));
    write_register(REG_CONN_COMMAND, clear ? COMMAND_READ_CLEAR : COMMAND_READ);
    wait_command(refused);
    read_register(REG_CONN_STATE0, state0);
    read_register(REG_CONN_STATE1, state1);
    read_register(REG_CONN_STATE4, state4);
    if (!command_record.valid || command_record.connection != connection ||
        command_record.clear != clear) begin
      check_fail($sformatf("%s of connection %0d not seen at engine %0d", name, connection,
                           connection % 4));
      return;
    end

    expected_mark = command_record.high_water;
    if ((high_water_fault_is("read_mark") && !clear && !final_read) ||
        (high_water_fault_is("clear_mark") && clear) ||
        (high_water_fault_is("final_mark") && final_read))
      expected_mark++;
    expected_outstanding = command_record.outstanding + int'(high_water_fault_is("record"));

    if (state4 != 32'(expected_mark))
      check_fail($sformatf("%s of connection %0d returns H %0d (CONN_STATE4 %h), model H %0d with O %0d",
                           name, connection, state4[14:0], state4, expected_mark,
                           command_record.outstanding));
    if (state1[14:0] != 15'(expected_outstanding) || state1[30:16] != 15'(command_record.window) ||
        state0[15:0] != 16'(command_record.expected) || state0[31:16] != 16'(command_record.limit))
      check_fail($sformatf("%s of connection %0d returns O %0d W %0d E %0d L %0d, model O %0d W %0d E %0d L %0d",
                           name, connection, state1[14:0], state1[30:16], state0[15:0],
                           state0[31:16], expected_outstanding, command_record.window,
                           command_record.expected, command_record.limit));

    if (clear) high_water_read_clears++;
    else high_water_reads++;
    if (command_record.high_water > command_record.outstanding) high_water_peaks++;
    if (command_record.high_water > high_water_largest) high_water_largest = command_record.high_water;
    if (high_water_values.exists(command_record.high_water)) high_water_values[command_record.high_water]++;
    else high_water_values[command_record.high_water] = 1;
  endtask

  // Start the high-water clear of every connection and poll STATUS until it ends, with record
  // commands on the given connections between the polls, reads and read-and-clears in turn.
  // The window of connection resized, if any, is written while the walk runs, so that steps
  // meet the empty slot behind a write. Every engine must have stepped each of its 1,024
  // records exactly once by the time STATUS bit 1 reads 0.
  task automatic high_water_clear(int connections[$], real limit_ns, int resized = -1);
    bit [31:0] status;
    bit [31:0] value;
    bit expected_busy = !high_water_fault_is("status_busy");
    int expected_steps = high_water_fault_is("walk_steps") ? 1023 : 1024;
    int commands = 0;
    real start;

    if (high_water_fault_is("status_time")) limit_ns = 1000.0;
    walk_reset();
    high_water_clears++;
    write_register(REG_HIGH_WATER_CLEAR, 32'd1);
    start = $realtime;
    read_register(REG_STATUS, status);
    if (status[STATUS_CLEAR_BUSY] != expected_busy)
      check_fail($sformatf("STATUS %h on the first read after the high-water clear was written", status));

    // a second start while the clear runs is ignored
    write_register(REG_HIGH_WATER_CLEAR, 32'd1);
    read_register(REG_HIGH_WATER_CLEAR, value);
    if (value != 32'(high_water_fault_is("clear_register")))
      check_fail($sformatf("HIGH_WATER_CLEAR reads %h", value));

    if (resized >= 0) begin
      bit refused;
      configure(resized, 1, configured_port[resized], configured_port[resized],
                sender_window(resized) == 16 ? 17 : 16, refused);
      if (refused) check_fail($sformatf("window write of connection %0d refused", resized));
    end

    while (status[STATUS_CLEAR_BUSY] && $realtime - start < limit_ns) begin
      if (connections.size() > 0) begin
        high_water_command(connections[high_water_turn / 2 % connections.size()],
                           high_water_turn % 2 == 1);
        high_water_turn++;
        commands++;
      end
      read_register(REG_STATUS, status);
    end
    if (status[STATUS_CLEAR_BUSY]) begin
      check_fail($sformatf("high-water clear still busy %.1f us after it was written",
                           ($realtime - start) / 1000.0));
      return;
    end

    for (int k = 0; k < 4; k++) begin
      int missing = 0;
      foreach (walk_seen[k][address]) if (!walk_seen[k][address]) missing++;
      if (walk_steps[k] != expected_steps || walk_repeats[k] != 0 || missing != 0)
        check_fail($sformatf("engine %0d made %0d high-water clear steps, %0d repeated and %0d records missed, by the time STATUS showed the clear done",
                             k, walk_steps[k], walk_repeats[k], missing));
    end
    $display("%t high-water clear done within %.1f us, %0d record commands beside it", $realtime,
             ($realtime - start) / 1000.0, commands);
  endtask

  task automatic scenario_high_water();
    real window_ns = 800000.0;
    int  payload = 30;
    real line = 125.0e6 / real'(payload + 34 + 20);
    real minimum;
    int minimum_spacing;
    longint grants_opening [2];
    real start;
    real elapsed;
    int round = 0;
    int marked = 0;
    int none[$];
    string values = "";

    if ($value$plusargs("high_water_fault=%s", high_water_fault))
      $display("negative run: the %s check gets a wrong expected value", high_water_fault);
    if ($value$plusargs("high_water_us=%f", window_ns)) window_ns = window_ns * 1000.0;
    minimum = high_water_fault_is("line_rate") ? 1.01 : 0.99;
    minimum_spacing = high_water_fault_is("spacing") ? 1000 : 1;

    // Both ports run 64-byte frames at line rate. The emulators return late and out of order,
    // so occupancy moves on every connection. Syncs are held back while the senders are busy.
    bring_up();
    open_connections(8, 16);
    u_phy0.sync_enable = 0;
    u_phy1.sync_enable = 0;
    set_traffic(payload, payload, 0);
    traffic(1);
    #(20000);

    // record commands and clears of every connection under traffic
    $display("%t both ports at line rate, %.0f us of record commands and high-water clears",
             $realtime, window_ns / 1000.0);
    for (int port = 0; port < 2; port++) grants_opening[port] = port_grants[port];
    start = $realtime;
    while ($realtime - start < window_ns) begin
      // odd rounds run four clears back to back
      if (round % 2 == 1) begin
        for (int clear = 0; clear < 4; clear++)
          high_water_clear(active, 200000.0, active[(round + clear) % active.size()]);
      end else begin
        foreach (active[i]) begin
          high_water_command(active[i], 0);
          high_water_command(active[i], 1);
        end
      end
      round++;
      $display("%t round %0d: grants %0d, returns %0d, %0d reads, %0d read-and-clears, %0d high-water clears",
               $realtime, round, grants_seen, returns_seen, high_water_reads,
               high_water_read_clears, high_water_clears);
    end
    elapsed = $realtime - start;

    // both ports stayed at line rate
    for (int port = 0; port < 2; port++) begin
      real rate = real'(port_grants[port] - grants_opening[port]) / elapsed * 1.0e9;
      $display("%t port %0d granted %.0f segments/s, %.2f%% of line rate", $realtime, port, rate,
               100.0 * rate / line);
      if (rate < minimum * line)
        check_fail($sformatf("port %0d granted %.0f segments/s beside the record commands, below %.0f%% of %.0f",
                             port, rate, 100.0 * minimum, line));
    end

    traffic(0);
    u_phy0.sync_enable = 1;
    u_phy1.sync_enable = 1;
    $display("%t traffic stopped", $realtime);
    drain(600000.0);

    // every connection that carried traffic, H exact after the traffic
    foreach (active[i]) begin
      high_water_command(active[i], 0, 1);
      if (command_record.high_water != 0) marked++;
    end
    if (marked == 0) check_fail("no connection shows a high-water mark after the traffic");
    $display("%t %0d of %0d connections hold a high-water mark after the traffic", $realtime,
             marked, active.size());

    // read-and-clear half of them, then clear all with the engines idle
    foreach (active[i])
      if (i % 2 == 0) high_water_command(active[i], 1, 1);
    steps_to_model = 0;
    ref_clear_high_water_all();
    high_water_clear(none, 100000.0);
    steps_to_model = 1;
    foreach (active[i]) high_water_command(active[i], 0, 1);

    foreach (high_water_values[value]) values = {values, $sformatf(" %0d:%0d", value, high_water_values[value])};
    $display("%t %0d reads, %0d read-and-clears, %0d high-water clears, %0d marks above O, largest %0d",
             $realtime, high_water_reads, high_water_read_clears, high_water_clears,
             high_water_peaks, high_water_largest);
    $display("H values read (value:count):%s", values);
    $display("clears near a grant of their connection, by issue distance in cycles (1..6), grant first:%s",
             spacing_text(spacing_before));
    $display("clears near a grant of their connection, by issue distance in cycles (1..6), clear first:%s",
             spacing_text(spacing_after));

    // The engine forwards a record over one to three issue slots, so each of those distances
    // must have been met in both orders.
    for (int distance = 1; distance <= 3; distance++)
      if (spacing_before[distance] < minimum_spacing || spacing_after[distance] < minimum_spacing)
        check_fail($sformatf("clears and grants of one connection met %0d and %0d times at distance %0d, fewer than %0d",
                             spacing_before[distance], spacing_after[distance], distance,
                             minimum_spacing));
    compare_state();
    finish_checks("high_water");
  endtask
