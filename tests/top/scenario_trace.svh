// Trace capture scenario

  localparam bit [15:0] REG_TRACE_CONTROL = 16'h1300;
  localparam bit [15:0] REG_TRACE_STATUS = 16'h1304;
  localparam bit [15:0] REG_TRACE_COUNT = 16'h1308;
  localparam bit [15:0] REG_TRACE_POST_TRIGGER = 16'h130C;
  localparam bit [15:0] REG_TRACE_SOURCE_ENABLE = 16'h1310;
  localparam bit [15:0] REG_TRACE_FILTER_SOURCES = 16'h1314;
  localparam bit [15:0] REG_TRACE_FILTER_MASK = 16'h1318;
  localparam bit [15:0] REG_TRACE_FILTER_VALUE = 16'h131C;
  localparam bit [15:0] REG_TRACE_MATCH_SOURCE = 16'h1320;
  localparam bit [15:0] REG_TRACE_MATCH_MASK = 16'h1324;
  localparam bit [15:0] REG_TRACE_MATCH_VALUE = 16'h1328;

  localparam int TRACE_ENTRIES = 12288;
  localparam int TRACE_SOURCES = 10;
  localparam bit [3:0] KIND_TRIGGER_MARK = 4'd13;
  localparam bit [3:0] KIND_LOST_MARK = 4'd14;
  localparam bit [3:0] KIND_TIME_MARK = 4'd15;
  localparam int TRIGGER_PULSE_CYCLES = 16;
  localparam int TRIGGER_OUT_DELAY = 2;
  localparam int PIN_MARK_DELAY = 2;

  typedef struct {
    longint    cycle;
    int        source;
    bit [31:0] data;
  } capture_event_t;

  typedef struct {
    bit [35:0] entry;
    longint    written;
    longint    event_cycle;
  } capture_entry_t;

  typedef struct {
    string     name;
    int        select;
    int        post_trigger;
    bit [9:0]  source_enable;
    bit [9:0]  filter_sources;
    bit [31:0] filter_mask;
    bit [31:0] filter_value;
    int        match_source;
    bit [31:0] match_mask;
    bit [31:0] match_value;
  } capture_setup_t;

  // Core cycles since the core reset, counted from 0 in the first cycle after its release
  longint capture_cycle = -1;
  bit     capture_logging = 0;
  capture_event_t capture_log[$];
  longint capture_last_cycle = 0;
  longint capture_arm_issued = 0;
  longint capture_arm_seen = 0;
  longint capture_done_seen = 0;
  longint status_read_cycle = -1;
  longint pin_rise_cycle = -1;
  longint trigger_out_rises[$];
  int     trigger_out_lengths[$];
  bit     trigger_out_previous = 0;

  // Conditions of selects 2, 5 and 8, which no event source carries
  typedef struct {
    longint cycle;
    int     select;
  } capture_condition_t;

  capture_condition_t condition_log[$];
  bit     port_down_previous [2];

  // Lost-count deposit and what the replay made of it
  bit        lost_deposit_wanted = 0;
  bit [15:0] lost_deposit_value = 16'hFFFF;
  longint    lost_deposit_cycle = -1;
  int        replay_saturations = 0;

  // +trace_wrong corrupts what the new checks expect, so that each can be seen to fail
  bit wrong_expected = 0;

  initial wrong_expected = $test$plusargs("trace_wrong");

  // Log every source on its own handshake, whatever the trace is set to take
  function automatic void capture_push(int source, bit [31:0] data);
    capture_event_t item;
    item.cycle = capture_cycle;
    item.source = source;
    item.data = data;
    capture_log.push_back(item);
  endfunction

  function automatic void capture_sample();
    for (int p = 0; p < 2; p++) begin
      if (dut.u_rbm.response_valid[p]) begin
        segment_response_t response = dut.u_rbm.response[p];
        capture_push(p, {response.code, response.completion_valid,
                         response.completion.abort_previous, response.completion.connection,
                         1'b0, response.completion.handle.id});
      end
      if (dut.u_rbm.completion_valid[p] && dut.u_rbm.completion_ready[p]) begin
        completion_t completion = dut.u_rbm.completion[p];
        capture_push(2 + p, {completion.status, completion.last, completion.connection,
                             completion.first, completion.handle.id});
      end
      if (dut.u_rbm.credit_valid[p] && dut.u_rbm.credit_ready[p])
        capture_push(4 + p, {4'h0, dut.u_rbm.credit_connection[p], dut.u_rbm.credit_limit[p]});
    end
    // Take emulator returns at the emulators' write ports, because the block sees a return only
    // when it reads the ring, long after the write.
    if (dut.g_emulator[0].u_emulator.memory_write_valid && dut.g_emulator[0].u_emulator.memory_write_ready)
      capture_push(6, dut.g_emulator[0].u_emulator.memory_write_data);
    if (dut.g_emulator[1].u_emulator.memory_write_valid && dut.g_emulator[1].u_emulator.memory_write_ready)
      capture_push(7, dut.g_emulator[1].u_emulator.memory_write_data);
    if (dut.u_rbm.reject_valid)
      capture_push(8, {dut.u_rbm.reject_reason, dut.u_rbm.reject_handle[29:0]});
    if (dut.u_rbm.refused_valid)
      capture_push(9, {4'h0, dut.u_rbm.refused_connection, 1'b0, dut.u_rbm.refused_window});

    // read errors at the arbiter ports and the arming write
    if (dut.u_memory.ring_read_valid && dut.u_memory.ring_read_error ||
        dut.u_memory.emulator_read_valid && dut.u_memory.emulator_read_error ||
        dut.u_memory.host_read_valid && dut.u_memory.host_read_error)
      condition_push(5);
    if (dut.u_trace.apb_psel && dut.u_trace.apb_penable && dut.u_trace.apb_pwrite &&
        dut.u_trace.apb_paddr == 6'h00 && dut.u_trace.apb_pwdata[0])
      condition_push(8);

    // note the access cycle of every TRACE_STATUS read
    if (dut.u_trace.apb_psel && dut.u_trace.apb_penable && !dut.u_trace.apb_pwrite &&
        dut.u_trace.apb_paddr == 6'h04)
      status_read_cycle = capture_cycle;
  endfunction

  function automatic void condition_push(int select);
    capture_condition_t item;
    item.cycle = capture_cycle;
    item.select = select;
    condition_log.push_back(item);
  endfunction

  // The capture drains its lost count within three cycles, so no traffic can saturate it.
  // Deposit a full count in a cycle that writes a time mark while an event collides with a
  // held one, so that the count saturates on the next edge.
  task automatic lost_deposit();
    if (dut.u_trace.capturing && dut.u_trace.time_due &&
        (dut.u_trace.kept & dut.u_trace.pending) != 0) begin
      dut.u_trace.lost <= lost_deposit_value;
      lost_deposit_cycle = capture_cycle - 1;
      lost_deposit_wanted = 0;
    end
  endtask

  always @(negedge core_clk) begin
    if (!dut.u_rbm.rst_n) begin
      capture_cycle = -1;
      trigger_out_previous = 0;
      trigger_out_rises.delete();
      trigger_out_lengths.delete();
      port_down_previous = '{default: 0};
    end else begin
      capture_cycle++;
      if (capture_logging) capture_sample();
      if (lost_deposit_wanted) lost_deposit();

      // a port going down, followed whether or not the log is on
      for (int p = 0; p < 2; p++) begin
        if (capture_logging && dut.u_rbm.port_down[p] && !port_down_previous[p]) condition_push(2);
        port_down_previous[p] = dut.u_rbm.port_down[p];
      end

      // measure every trigger_out pulse
      if (trigger_out && !trigger_out_previous) begin
        trigger_out_rises.push_back(capture_cycle);
        trigger_out_lengths.push_back(1);
      end else if (trigger_out && trigger_out_lengths.size() > 0) begin
        trigger_out_lengths[trigger_out_lengths.size() - 1]++;
      end
      trigger_out_previous = trigger_out;
    end
  end

  // Bits that the event formats leave unassigned are not compared
  function automatic bit [31:0] capture_data_mask(bit [3:0] kind);
    case (kind)
      4'd0, 4'd1: return 32'hFFFF_7FFF;
      4'd4, 4'd5: return 32'h0FFF_FFFF;
      4'd9: return 32'h0FFF_7FFF;
      KIND_LOST_MARK: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit capture_same(bit [35:0] seen, bit [35:0] expected);
    return seen[35:32] == expected[35:32] &&
           ((seen[31:0] ^ expected[31:0]) & capture_data_mask(expected[35:32])) == 0;
  endfunction

  function automatic bit capture_takes(capture_setup_t setup, capture_event_t item);
    if (!setup.source_enable[item.source]) return 0;
    if (!setup.filter_sources[item.source]) return 1;
    return (item.data & setup.filter_mask) == (setup.filter_value & setup.filter_mask);
  endfunction

  function automatic bit capture_fires(capture_setup_t setup, capture_event_t item);
    case (setup.select)
      1: return item.source < 2 && item.data[31:30] == RSP_DROP;
      3: return (item.source == 2 || item.source == 3) && item.data[31:29] != CPL_OK;
      4: return item.source < 2 && item.data[31:30] == RSP_RETRY;
      6: return item.source == 8;
      7: return item.source == 9;
      9: return item.source == setup.match_source &&
                (item.data & setup.match_mask) == (setup.match_value & setup.match_mask);
      default: return 0;
    endcase
  endfunction

  // selects whose condition is dated from condition_log or the pin, not from an event
  function automatic bit capture_dated(int select);
    return select == 0 || select == 2 || select == 5 || select == 8;
  endfunction

  // Replay the log through the capture rules, one cycle at a time, from the first armed cycle
  // to the last post-trigger entry. A dated trigger fires in cycle pin_fire.
  function automatic void capture_predict(capture_setup_t setup, longint start, longint pin_fire,
                                          output capture_entry_t entries[$], output longint fire,
                                          output bit finished, output longint lost_total);
    bit        held [TRACE_SOURCES];
    bit [31:0] held_data [TRACE_SOURCES];
    longint    held_cycle [TRACE_SOURCES];
    int        lost = 0;
    bit        epoch_valid = 0;
    longint    epoch = 0;
    bit        triggered = 0;
    bit        trigger_waiting = 0;
    bit        marked = 0;
    int        after = 0;
    int        next = 0;

    entries.delete();
    fire = -1;
    finished = 0;
    lost_total = 0;
    replay_saturations = 0;
    foreach (held[s]) held[s] = 0;
    while (next < capture_log.size() && capture_log[next].cycle < start) next++;

    for (longint cycle = start; cycle <= capture_last_cycle && !finished; cycle++) begin
      bit waiting;
      if (cycle == lost_deposit_cycle) lost = lost_deposit_value;
      waiting = trigger_waiting || lost != 0;
      foreach (held[s]) waiting |= held[s];

      // write one entry
      if (waiting) begin
        capture_entry_t item;
        item.written = cycle;
        item.event_cycle = -1;
        if (!epoch_valid || epoch != cycle >> 8) begin
          item.entry = {KIND_TIME_MARK, 32'(cycle)};
          epoch_valid = 1;
          epoch = cycle >> 8;
        end else if (trigger_waiting) begin
          item.entry = {KIND_TRIGGER_MARK, 32'(fire)};
          trigger_waiting = 0;
        end else if (lost != 0) begin
          item.entry = {KIND_LOST_MARK, 16'h0000, 16'(lost)};
          lost = 0;
        end else begin
          int oldest = -1;
          foreach (held[s])
            if (held[s] && (oldest < 0 || held_cycle[s] < held_cycle[oldest])) oldest = s;
          item.entry = {4'(oldest), held_data[oldest]};
          item.event_cycle = held_cycle[oldest];
          held[oldest] = 0;
        end
        entries.push_back(item);
        if (marked) begin
          after++;
          if (after == setup.post_trigger) finished = 1;
        end else if (item.entry[35:32] == KIND_TRIGGER_MARK) begin
          marked = 1;
          if (setup.post_trigger == 0) finished = 1;
        end
      end
      if (finished) break;

      // take the events of this cycle
      while (next < capture_log.size() && capture_log[next].cycle == cycle) begin
        capture_event_t item = capture_log[next];
        next++;
        if (!triggered && capture_fires(setup, item)) begin
          triggered = 1;
          trigger_waiting = 1;
          fire = cycle;
        end
        if (capture_takes(setup, item)) begin
          if (held[item.source]) begin
            lost_total++;
            if (lost < 16'hFFFF || wrong_expected && lost_deposit_cycle >= 0) lost++;
            else replay_saturations++;
          end else begin
            held[item.source] = 1;
            held_data[item.source] = item.data;
            held_cycle[item.source] = cycle;
          end
        end
      end
      if (!triggered && capture_dated(setup.select) && cycle == pin_fire) begin
        triggered = 1;
        trigger_waiting = 1;
        fire = cycle;
      end
    end
  endfunction

  // TRACE_READ through the host model: two words per entry, bits 31:0 then 35:32
  task automatic trace_read(int count, output bit [35:0] entries[$]);
    bit [31:0] words[$];
    u_host.trace_read(count, words);
    if (words.size() != 2 * count)
      check_fail($sformatf("TRACE_READ of %0d entries returned %0d words", count, words.size()));
    entries.delete();
    for (int i = 0; i + 1 < words.size(); i += 2) begin
      if (words[i + 1][31:4] != 0)
        check_fail($sformatf("TRACE_READ high word %0d is %h, not bits 35:32 alone", i / 2,
                             words[i + 1]));
      entries.push_back({words[i + 1][3:0], words[i]});
    end
  endtask

  // Upload the whole trace in chunks, checking that every read takes its entries out
  task automatic capture_upload(int count, output bit [35:0] entries[$]);
    bit [35:0] chunk[$];
    bit [31:0] value;
    int left = count;
    entries.delete();
    while (left > 0) begin
      int size = left > 4096 ? 4096 : left;
      trace_read(size, chunk);
      foreach (chunk[i]) entries.push_back(chunk[i]);
      left -= size;
      read_register(REG_TRACE_COUNT, value);
      if (value != 32'(left))
        check_fail($sformatf("TRACE_COUNT reads %0d after %0d entries taken out, expected %0d",
                             value, count - left, left));
    end
    $display("%t %0d entries uploaded", $realtime, entries.size());

    // reads past the end give zero
    trace_read(4, chunk);
    foreach (chunk[i])
      if (chunk[i] != 0) check_fail($sformatf("entry %0d read past TRACE_COUNT is %h", i, chunk[i]));
  endtask

  task automatic trace_setup(capture_setup_t setup);
    write_register(REG_TRACE_SOURCE_ENABLE, 32'(setup.source_enable));
    write_register(REG_TRACE_FILTER_SOURCES, 32'(setup.filter_sources));
    write_register(REG_TRACE_FILTER_MASK, setup.filter_mask);
    write_register(REG_TRACE_FILTER_VALUE, setup.filter_value);
    write_register(REG_TRACE_MATCH_SOURCE, 32'(setup.match_source));
    write_register(REG_TRACE_MATCH_MASK, setup.match_mask);
    write_register(REG_TRACE_MATCH_VALUE, setup.match_value);
    write_register(REG_TRACE_POST_TRIGGER, 32'(setup.post_trigger));
  endtask

  // Arm, noting the cycle before the write is sent and the cycle once capture reads back
  task automatic trace_arm(capture_setup_t setup);
    bit [31:0] value;
    capture_log.delete();
    condition_log.delete();
    lost_deposit_cycle = -1;
    capture_logging = 1;
    capture_arm_issued = capture_cycle;
    write_register(REG_TRACE_CONTROL, 32'(setup.select) << 8 | 32'd1);
    read_register(REG_TRACE_CONTROL, value);
    capture_arm_seen = capture_cycle;
    if (value[0] != 1 || value[11:8] != 4'(setup.select))
      check_fail($sformatf("%s: TRACE_CONTROL reads %h after arming with select %0d", setup.name,
                           value, setup.select));
    // Expect the trigger bit only when the condition held two cycles or more before the
    // read, because traffic runs on and a DROP or a reject can come before the read.
    read_register(REG_TRACE_STATUS, value);
    begin
      longint armed = first_condition_at(8, 0);
      longint fire = setup.select == 8 ? armed
                   : capture_dated(setup.select) ? first_condition_at(setup.select, armed)
                   : first_fire_at(setup, armed);
      bit fired = armed >= 0 && fire >= 0 && fire <= status_read_cycle - 2;
      if (wrong_expected && setup.select == 1) fired = !fired;
      if (value[1:0] != {1'b0, fired})
        check_fail($sformatf("%s: TRACE_STATUS reads %h right after arming in cycle %0d, read in cycle %0d, condition first in cycle %0d",
                             setup.name, value, armed, status_read_cycle, fire));
      else if (fired && setup.select != 8)
        $display("%t %s: condition held in cycle %0d, before the TRACE_STATUS read in cycle %0d",
                 $realtime, setup.name, fire, status_read_cycle);
    end
    $display("%t %s: armed with trigger select %0d, %0d entries after the trigger", $realtime,
             setup.name, setup.select, setup.post_trigger);
  endtask

  task automatic trace_wait_done(capture_setup_t setup, real timeout_ns);
    bit [31:0] value;
    real start = $realtime;
    do begin
      #(5000);
      read_register(REG_TRACE_STATUS, value);
    end while (!value[1] && $realtime - start < timeout_ns);
    capture_done_seen = capture_cycle;
    #(200);
    capture_logging = 0;
    capture_last_cycle = capture_cycle;
    if (value[1:0] != 2'b11)
      check_fail($sformatf("%s: TRACE_STATUS reads %h %.0f us after waiting for the end", setup.name,
                           value, ($realtime - start) / 1000.0));
    read_register(REG_TRACE_CONTROL, value);
    if (value[0] != 0 || value[11:8] != 4'(setup.select))
      check_fail($sformatf("%s: TRACE_CONTROL reads %h after the capture ended", setup.name, value));
    $display("%t %s: capture done, %0d events logged", $realtime, setup.name, capture_log.size());
  endtask

  // End a capture with the stop bit, noting the cycles around the write
  longint capture_stop_issued = 0;

  task automatic trace_stop(capture_setup_t setup);
    bit [31:0] value;
    read_register(REG_TRACE_STATUS, value);
    if (value[1:0] != 0)
      check_fail($sformatf("%s: TRACE_STATUS reads %h before the stop", setup.name, value));
    capture_stop_issued = capture_cycle;
    write_register(REG_TRACE_CONTROL, 32'(setup.select) << 8 | 32'h10);
    read_register(REG_TRACE_CONTROL, value);
    capture_done_seen = capture_cycle;
    #(200);
    capture_logging = 0;
    capture_last_cycle = capture_cycle;
    if (value[0] != 0 || value[11:8] != 4'(setup.select))
      check_fail($sformatf("%s: TRACE_CONTROL reads %h after the stop", setup.name, value));
    read_register(REG_TRACE_STATUS, value);
    if (value[1:0] != 2'b10)
      check_fail($sformatf("%s: TRACE_STATUS reads %h after the stop", setup.name, value));
    $display("%t %s: stopped, %0d events logged", $realtime, setup.name, capture_log.size());
  endtask

  // A stopped capture holds the replay's first entries, up to a write near the stop
  task automatic check_stopped(capture_setup_t setup, bit [35:0] upload[$], int count, longint start);
    capture_entry_t predicted[$];
    longint fire;
    longint lost_total;
    bit finished;
    int mismatches = 0;
    int pulses = 0;
    int written_by_stop = 0;

    capture_predict(setup, start, -1, predicted, fire, finished, lost_total);
    foreach (upload[i]) begin
      if (upload[i][35:32] == KIND_TRIGGER_MARK)
        check_fail($sformatf("%s: trigger mark at entry %0d", setup.name, i));
      if (i >= predicted.size() || !capture_same(upload[i], predicted[i].entry)) begin
        mismatches++;
        if (mismatches <= 8)
          check_fail($sformatf("%s: entry %0d is %h, expected %h", setup.name, i, upload[i],
                               i < predicted.size() ? predicted[i].entry : 36'h0));
      end
    end
    foreach (trigger_out_rises[i])
      if (trigger_out_rises[i] >= capture_arm_issued && trigger_out_rises[i] <= capture_last_cycle) pulses++;
    if (pulses != 0) check_fail($sformatf("%s: %0d trigger_out pulses", setup.name, pulses));

    // the last entry held and the first one missing lie on either side of the stop write
    foreach (predicted[i]) if (predicted[i].written <= capture_done_seen) written_by_stop = i + 1;
    if (count == 0 || count > written_by_stop)
      check_fail($sformatf("%s: %0d entries held, replay has %0d by the stop read-back in cycle %0d",
                           setup.name, count, written_by_stop, capture_done_seen));
    else if (count < predicted.size() && predicted[count].written < capture_stop_issued)
      check_fail($sformatf("%s: entry of cycle %0d missing, before the stop was sent in cycle %0d",
                           setup.name, predicted[count].written, capture_stop_issued));
    $display("%t %s: %0d entries held, %0d of them match the replay", $realtime, setup.name,
             count, count - mismatches);
  endtask

  // a refused window write on an unused connection, seen as source 9
  task automatic refused_window_write(int connection, int window);
    bit refused;
    write_register(REG_CONN_INDEX, 32'(connection));
    write_register(REG_CONN_CONFIG, {1'b0, 15'(window), 12'd0, 2'd0, 1'b0, 1'b1});
    write_register(REG_CONN_COMMAND, COMMAND_WRITE);
    wait_command(refused);
    if (!refused) check_fail($sformatf("window %0d on connection %0d was not refused", window, connection));
    else $display("%t window %0d on connection %0d refused", $realtime, window, connection);
  endtask

  // the newest grant to port 0, with its generation moved half the range away
  function automatic bit [31:0] stale_handle();
    for (int i = capture_log.size() - 1; i >= 0; i--)
      if (capture_log[i].source == 0 && capture_log[i].data[31:30] == RSP_GRANT)
        return {grant_generation[capture_log[i].data[14:0]] + 16'h8000, 1'b0, capture_log[i].data[14:0]};
    return 32'h8000_7FF0;
  endfunction

  // Drive the trigger pin high for 100 ns, just after a core falling edge. The testbench ties
  // the pin to 0, so it is forced both ways, because a release leaves it high in Verilator.
  task automatic pulse_trigger_pin();
    @(negedge core_clk);
    #(1);
    pin_rise_cycle = capture_cycle;
    force dut.trigger_in = 1'b1;
    #(100);
    force dut.trigger_in = 1'b0;
  endtask

  // Marks, trigger and sources of an upload, on their own terms
  task automatic check_marks(capture_setup_t setup, bit [35:0] upload[$], int count,
                             longint fire_expected);
    int kinds [16];
    int lost_marks = 0;
    longint lost_events = 0;
    int trigger_index = -1;
    longint time_mark = -1;
    int pulses = 0;
    string line = "";

    foreach (kinds[k]) kinds[k] = 0;
    foreach (upload[i]) begin
      bit [3:0] kind = upload[i][35:32];
      kinds[kind]++;
      if (kind == KIND_TIME_MARK) begin
        if (time_mark >= 0 && upload[i][31:8] <= 24'(time_mark >> 8))
          check_fail($sformatf("%s: time mark %0d at entry %0d does not move past %0d", setup.name,
                               upload[i][31:0], i, time_mark));
        time_mark = upload[i][31:0];
        if (time_mark < capture_arm_issued || time_mark > capture_done_seen)
          check_fail($sformatf("%s: time mark %0d outside the capture, cycles %0d to %0d since the core reset",
                               setup.name, time_mark, capture_arm_issued, capture_done_seen));
      end
      if (kind == KIND_LOST_MARK) begin
        lost_marks++;
        lost_events += upload[i][15:0];
      end
      if (kind == KIND_TRIGGER_MARK) begin
        if (trigger_index >= 0) check_fail($sformatf("%s: second trigger mark at entry %0d", setup.name, i));
        trigger_index = i;
      end
      if (kind >= TRACE_SOURCES && kind < KIND_TRIGGER_MARK)
        check_fail($sformatf("%s: entry %0d has kind %0d", setup.name, i, kind));
      if (kind < TRACE_SOURCES && setup.filter_sources[kind] &&
          (upload[i][31:0] & setup.filter_mask) != (setup.filter_value & setup.filter_mask))
        check_fail($sformatf("%s: entry %0d of source %0d fails the filter: %h", setup.name, i, kind,
                             upload[i][31:0]));
    end

    // trigger mark against TRACE_POST_TRIGGER
    if (trigger_index < 0) begin
      check_fail($sformatf("%s: no trigger mark", setup.name));
    end else begin
      if (trigger_index != count - 1 - setup.post_trigger)
        check_fail($sformatf("%s: trigger mark at entry %0d of %0d, %0d entries after it, TRACE_POST_TRIGGER %0d",
                             setup.name, trigger_index, count, count - 1 - trigger_index,
                             setup.post_trigger));
      if (longint'(upload[trigger_index][31:0]) != fire_expected)
        check_fail($sformatf("%s: trigger mark %0d, the trigger fired in cycle %0d", setup.name,
                             upload[trigger_index][31:0], fire_expected));
    end

    // trigger_out: one pulse of 16 cycles right after the trigger fired
    foreach (trigger_out_rises[i])
      if (trigger_out_rises[i] >= capture_arm_issued && trigger_out_rises[i] <= capture_last_cycle) begin
        pulses++;
        if (trigger_out_rises[i] != fire_expected + TRIGGER_OUT_DELAY)
          check_fail($sformatf("%s: trigger_out rose in cycle %0d, the trigger fired in cycle %0d",
                               setup.name, trigger_out_rises[i], fire_expected));
        if (trigger_out_lengths[i] != TRIGGER_PULSE_CYCLES)
          check_fail($sformatf("%s: trigger_out high for %0d cycles", setup.name,
                               trigger_out_lengths[i]));
      end
    if (pulses != 1) check_fail($sformatf("%s: %0d trigger_out pulses", setup.name, pulses));

    // disabled sources absent
    for (int s = 0; s < TRACE_SOURCES; s++) begin
      line = {line, $sformatf(" %0d:%0d", s, kinds[s])};
      if (!setup.source_enable[s] && kinds[s] != 0)
        check_fail($sformatf("%s: %0d entries of disabled source %0d", setup.name, kinds[s], s));
    end
    $display("%t %s: entries by source%s, time marks %0d, lost marks %0d for %0d events",
             $realtime, setup.name, line, kinds[KIND_TIME_MARK], lost_marks, lost_events);
  endtask

  // Compare the upload entry by entry with the log replayed through the capture rules
  task automatic check_replay(capture_setup_t setup, bit [35:0] upload[$], int count,
                              longint start, longint pin_fire);
    capture_entry_t predicted[$];
    longint fire;
    longint lost_total;
    bit finished;
    int offset;
    int mismatches = 0;
    longint time_mark = -1;
    int kept [TRACE_SOURCES];
    int eligible [TRACE_SOURCES];
    int removed [TRACE_SOURCES];

    capture_predict(setup, start, pin_fire, predicted, fire, finished, lost_total);
    if (!finished) begin
      check_fail($sformatf("%s: the replayed log never completes the capture (%0d entries, trigger at %0d)",
                           setup.name, predicted.size(), fire));
      return;
    end
    $display("%t %s: replay from cycle %0d gives %0d entries, trigger at cycle %0d, %0d events lost",
             $realtime, setup.name, start, predicted.size(), fire, lost_total);
    // held entries: the newest of the replay, at most the buffer
    if (count != (predicted.size() < TRACE_ENTRIES ? predicted.size() : TRACE_ENTRIES))
      check_fail($sformatf("%s: TRACE_COUNT %0d, replay expects %0d", setup.name, count,
                           predicted.size() < TRACE_ENTRIES ? predicted.size() : TRACE_ENTRIES));
    offset = predicted.size() - count;
    if (offset < 0) offset = 0;

    // entry by entry, and every entry within 256 cycles of the time mark ahead of it
    foreach (kept[s]) kept[s] = 0;
    for (int i = 0; i < upload.size() && offset + i < predicted.size(); i++) begin
      capture_entry_t expected = predicted[offset + i];
      if (!capture_same(upload[i], expected.entry)) begin
        mismatches++;
        if (mismatches <= 8)
          check_fail($sformatf("%s: entry %0d is %h, expected %h (written in cycle %0d, event of cycle %0d)",
                               setup.name, i, upload[i], expected.entry, expected.written,
                               expected.event_cycle));
      end
      if (upload[i][35:32] == KIND_TIME_MARK) time_mark = upload[i][31:0];
      else if (time_mark >= 0 && expected.written - time_mark > 255)
        check_fail($sformatf("%s: entry %0d written %0d cycles after the time mark ahead of it",
                             setup.name, i, expected.written - time_mark));
      if (upload[i][35:32] < TRACE_SOURCES) kept[upload[i][35:32]]++;
    end
    if (mismatches > 8) check_fail($sformatf("%s: %0d entries differ in all", setup.name, mismatches));

    // enabled sources present and every filter seen both ways, over the span held
    foreach (eligible[s]) begin
      eligible[s] = 0;
      removed[s] = 0;
    end
    foreach (capture_log[i])
      if (capture_log[i].cycle >= predicted[offset].written && capture_log[i].cycle <= capture_last_cycle) begin
        if (capture_takes(setup, capture_log[i])) eligible[capture_log[i].source]++;
        else if (setup.source_enable[capture_log[i].source]) removed[capture_log[i].source]++;
      end
    for (int s = 0; s < TRACE_SOURCES; s++) begin
      if (setup.source_enable[s] && eligible[s] > 0 && kept[s] == 0)
        check_fail($sformatf("%s: no entry of source %0d, which had %0d events", setup.name, s,
                             eligible[s]));
      if (setup.filter_sources[s] && setup.source_enable[s] && (removed[s] == 0 || kept[s] == 0))
        check_fail($sformatf("%s: filter on source %0d not exercised (%0d kept, %0d removed)",
                             setup.name, s, kept[s], removed[s]));
    end
    $display("%t %s: %0d of %0d entries match the replay", $realtime, setup.name,
             upload.size() - mismatches, upload.size());
  endtask

  task automatic capture_check(capture_setup_t setup, bit [35:0] upload[$], int count,
                               longint start, longint pin_fire, longint fire_expected);
    check_marks(setup, upload, count, fire_expected);
    check_replay(setup, upload, count, start, pin_fire);
  endtask

  function automatic longint first_fire_at(capture_setup_t setup, longint from);
    foreach (capture_log[i])
      if (capture_log[i].cycle >= from && capture_fires(setup, capture_log[i]))
        return capture_log[i].cycle;
    return -1;
  endfunction

  function automatic longint first_condition_at(int select, longint from);
    foreach (condition_log[i])
      if (condition_log[i].select == select && condition_log[i].cycle >= from)
        return condition_log[i].cycle;
    return -1;
  endfunction

  // the event of a source in a cycle, or a data word of all ones
  function automatic bit [31:0] event_data_at(int source, longint cycle);
    foreach (capture_log[i])
      if (capture_log[i].source == source && capture_log[i].cycle == cycle) return capture_log[i].data;
    return 32'hFFFF_FFFF;
  endfunction

  // Upload a capture that has ended on its trigger and check it: the trigger mark against the
  // first condition of its select in the testbench's logs and against TRACE_POST_TRIGGER, then
  // every entry against the replay, then the reject events against the counters.
  task automatic capture_select_check(capture_setup_t setup, bit [31:0] rejects [3],
                                      output bit [35:0] upload[$], output longint fire);
    capture_setup_t marked = setup;
    bit [31:0] value;
    longint start;
    int count;

    read_register(REG_TRACE_COUNT, value);
    count = int'(value);
    capture_upload(count, upload);
    start = capture_start(setup.name, upload);
    fire = capture_dated(setup.select) ? first_condition_at(setup.select, start)
                                       : first_fire_at(setup, start);
    if (fire < 0)
      check_fail($sformatf("%s: no condition of select %0d in the testbench's logs", setup.name,
                           setup.select));
    else
      $display("%t %s: select %0d condition first seen in cycle %0d", $realtime, setup.name,
               setup.select, fire);
    if (wrong_expected) marked.post_trigger++;
    check_marks(marked, upload, count, wrong_expected ? fire + 1 : fire);
    check_replay(setup, upload, count, start, fire);
    check_reject_events(setup.name, rejects);
  endtask

  // wait until the link of a port reads up again after a receive reset
  task automatic wait_port_up(int port);
    bit [31:0] value;
    real start = $realtime;
    do begin
      #(2000);
      read_register(16'h1100 + 16'(port * 64), value);
    end while (!value[0] && $realtime - start < 400000.0);
    if (!value[0]) check_fail($sformatf("port %0d not up 400 us after its receive reset", port));
    else $display("%t port %0d up again", $realtime, port);
  endtask

  task automatic receive_reset(int port);
    write_register(REG_RESET_CONTROL, 32'(1) << (2 + port));
    #(3000);
    write_register(REG_RESET_CONTROL, 32'd0);
  endtask

  function automatic longint first_event_at(int source, longint from);
    foreach (capture_log[i])
      if (capture_log[i].source == source && capture_log[i].cycle >= from) return capture_log[i].cycle;
    return -1;
  endfunction

  function automatic int upload_has(bit [35:0] upload[$], bit [35:0] entry);
    int found = 0;
    foreach (upload[i]) if (capture_same(upload[i], entry)) found++;
    return found;
  endfunction

  // rejects of one handle, whatever their reason
  function automatic int rejects_of(bit [35:0] upload[$], bit [31:0] handle);
    int found = 0;
    foreach (upload[i]) if (upload[i][35:32] == 4'd8 && upload[i][29:0] == handle[29:0]) found++;
    return found;
  endfunction

  // Start of an unwrapped capture: the first entry is a time mark written the cycle after the
  // first taken event, so the replay starts there, or at the read-back of the arm if earlier.
  function automatic longint capture_start(string name, bit [35:0] upload[$]);
    longint start;
    if (upload.size() == 0 || upload[0][35:32] != KIND_TIME_MARK) begin
      check_fail($sformatf("%s: first entry %h is not a time mark", name,
                           upload.size() == 0 ? 36'h0 : upload[0]));
      return capture_arm_seen;
    end
    start = longint'(upload[0][31:0]) - 1;
    if (start < capture_arm_issued)
      check_fail($sformatf("%s: first time mark %0d is before the arm was sent in cycle %0d", name,
                           upload[0][31:0], capture_arm_issued));
    return start < capture_arm_seen ? start : capture_arm_seen;
  endfunction

  task automatic read_reject_counters(output bit [31:0] values [3]);
    for (int reason = 0; reason < 3; reason++) read_counter(reason, values[reason]);
  endtask

  // the reject events logged must match the block's rejection counters
  task automatic check_reject_events(string name, bit [31:0] opening [3]);
    bit [31:0] after [3];
    int logged [3];
    read_reject_counters(after);
    foreach (logged[r]) logged[r] = 0;
    foreach (capture_log[i])
      if (capture_log[i].source == 8) begin
        if (capture_log[i].data[31:30] == 0)
          check_fail($sformatf("%s: reject with reason 0 in cycle %0d", name, capture_log[i].cycle));
        else
          logged[capture_log[i].data[31:30] - 1]++;
      end
    for (int r = 0; r < 3; r++)
      if (after[r] - opening[r] != 32'(logged[r]))
        check_fail($sformatf("%s: counter %s moved by %0d, %0d rejects of reason %0d seen", name,
                             ref_counter_name(r), after[r] - opening[r], logged[r], r + 1));
    $display("%t %s: rejects seen by reason %0d %0d %0d", $realtime, name, logged[0], logged[1],
             logged[2]);
  endtask

  task automatic check_trace_registers();
    bit [31:0] value;
    bit [15:0] addresses [7] = '{REG_TRACE_POST_TRIGGER, REG_TRACE_SOURCE_ENABLE,
                                 REG_TRACE_FILTER_SOURCES, REG_TRACE_FILTER_MASK,
                                 REG_TRACE_FILTER_VALUE, REG_TRACE_MATCH_MASK,
                                 REG_TRACE_MATCH_VALUE};
    bit [15:0] unlisted [2] = '{16'h132C, 16'h133C};
    bit [31:0] patterns [7] = '{32'd12288, 32'h2A5, 32'h15A, 32'hA5A5_5A5A, 32'h5A5A_A5A5,
                                32'h0FF0_F00F, 32'hF00F_0FF0};
    bit [31:0] reset_values [7] = '{32'd6144, 32'h3FF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

    // reset values
    for (int i = 0; i < 7; i++) begin
      read_register(addresses[i], value);
      if (value != reset_values[i])
        check_fail($sformatf("register %h reads %h after reset, expected %h", addresses[i], value,
                             reset_values[i]));
    end
    read_register(REG_TRACE_STATUS, value);
    if (value[1:0] != 0) check_fail($sformatf("TRACE_STATUS reads %h after reset", value));
    read_register(REG_TRACE_COUNT, value);
    if (value != 0) check_fail($sformatf("TRACE_COUNT reads %0d after reset", value));
    read_register(REG_TRACE_CONTROL, value);
    if (value[0] != 0) check_fail($sformatf("TRACE_CONTROL reads %h after reset", value));

    // round trips
    for (int i = 0; i < 7; i++) begin
      write_register(addresses[i], patterns[i]);
      read_register(addresses[i], value);
      if (value != patterns[i])
        check_fail($sformatf("register %h reads %h after writing %h", addresses[i], value, patterns[i]));
    end
    write_register(REG_TRACE_MATCH_SOURCE, 32'd9);
    read_register(REG_TRACE_MATCH_SOURCE, value);
    if (value[3:0] != 4'd9) check_fail($sformatf("TRACE_MATCH_SOURCE reads %h after writing 9", value));
    write_register(REG_TRACE_POST_TRIGGER, 32'd20000);
    read_register(REG_TRACE_POST_TRIGGER, value);
    if (value != TRACE_ENTRIES) check_fail($sformatf("TRACE_POST_TRIGGER reads %0d after writing 20000", value));

    // unlisted addresses above the trace registers
    foreach (unlisted[i]) begin
      read_register(unlisted[i], value);
      if (value != 32'hBADA_CCE5)
        check_fail($sformatf("unlisted register %h reads %h, not the access error", unlisted[i], value));
    end
    $display("%t trace registers: reset values and round trips checked", $realtime);
  endtask

  // what one part of the trace scenario leaves to the next
  capture_setup_t trace_setup_carried;
  int trace_withheld_carried;
  int trace_part;

  task automatic scenario_trace_part1();
    capture_setup_t setup;
    bit [35:0] upload[$];
    bit [31:0] value;
    bit [31:0] rejects [3];
    bit [31:0] stale;
    bit [31:0] not_granted;
    longint start;
    longint fire;
    longint pin_cycle;
    longint fire_from_mark;
    int count;
    int withheld;
    int filtered;

    bring_up();
    check_trace_registers();
    open_connections(64, 48);
    for (int emulator = 0; emulator < 2; emulator++)
      write_register(emulator_register(emulator, 4), {16'd200, 16'd40});

    // one port 1 connection stays silent until the match trigger of the third capture
    withheld = active[1];
    foreach (u_phy1.connections[i])
      if (u_phy1.connections[i] == withheld) begin
        u_phy1.connections.delete(i);
        break;
      end
    filtered = active[2];
    set_traffic(0, 60, 0);
    traffic(1);
    #(30000);
    $display("%t traffic on both ports, grants %0d", $realtime, grants_seen);

    // Capture 1: a rejected return, with sources 4 and 7 off and port 0's responses and
    // completions filtered to one connection
    setup.name = "capture 1";
    setup.select = 6;
    setup.post_trigger = 600;
    setup.source_enable = 10'h3FF & ~10'h090;
    setup.filter_sources = 10'h005;
    setup.filter_mask = 32'h0FFF_0000;
    setup.filter_value = 32'(filtered) << 16;
    setup.match_source = 0;
    setup.match_mask = 0;
    setup.match_value = 0;
    trace_setup(setup);
    read_reject_counters(rejects);
    trace_arm(setup);
    #(15000);
    refused_window_write(4000, 28672);
    #(10000);
    read_register(REG_TRACE_STATUS, value);
    if (value[0]) check_fail("capture 1 triggered before any return was rejected");

    // Hold port 0's new handles for 1 ms in the emulator, so that a grant made now is still
    // held when its stale copy reaches the bank.
    write_register(emulator_register(0, 4), {16'd0, 16'd50000});
    #(5000);
    stale = stale_handle();
    not_granted = {16'h1234, 1'b0, 15'd32767};
    $display("%t returning %h and %h from the host", $realtime, stale, not_granted);
    host_return(stale);
    #(2000);
    host_return(not_granted);
    trace_wait_done(setup, 2.0e6);
    write_register(emulator_register(0, 4), {16'd200, 16'd40});
    read_register(REG_TRACE_COUNT, value);
    count = int'(value);
    capture_upload(count, upload);
    start = capture_start(setup.name, upload);
    fire = first_event_at(8, start);
    capture_check(setup, upload, count, start, -1, fire);
    check_reject_events(setup.name, rejects);
    if (rejects_of(upload, stale) != 1 || upload_has(upload, {4'd8, 2'd3, stale[29:0]}) != 1)
      check_fail($sformatf("capture 1: the return %h is not in the trace once as stale", stale));
    if (upload_has(upload, {4'd8, 2'd2, not_granted[29:0]}) != 1)
      check_fail($sformatf("capture 1: the return %h is not in the trace once as not granted", not_granted));
    if (upload_has(upload, {4'd9, 4'd0, 12'd4000, 1'b0, 15'd28672}) != 1)
      check_fail("capture 1: the refused window write is not in the trace once");

    // a pin edge while nothing is armed must not pulse trigger_out
    write_register(REG_TRACE_CONTROL, 32'h0000_0000);
    read_register(REG_TRACE_CONTROL, value);
    if (value[11:8] != 0 || value[0])
      check_fail($sformatf("TRACE_CONTROL reads %h after selecting the pin without arming", value));
    value = 32'(trigger_out_rises.size());
    pulse_trigger_pin();
    #(2000);
    if (trigger_out_rises.size() != int'(value)) check_fail("trigger_out pulsed for a pin edge while not armed");

    // Capture 2: the trigger pin, every source taken
    setup.name = "capture 2";
    setup.select = 0;
    setup.post_trigger = 2000;
    setup.source_enable = 10'h3FF;
    setup.filter_sources = 0;
    trace_setup(setup);
    read_reject_counters(rejects);
    trace_arm(setup);
    #(10000);
    pulse_trigger_pin();
    pin_cycle = pin_rise_cycle;
    $display("%t trigger pin raised in cycle %0d", $realtime, pin_cycle);
    #(5000);
    pulse_trigger_pin();
    not_granted = {16'h2345, 1'b0, 15'd32766};
    host_return(not_granted);
    refused_window_write(4001, 28000);
    trace_wait_done(setup, 2.0e6);
    read_register(REG_TRACE_COUNT, value);
    count = int'(value);
    capture_upload(count, upload);
    fire_from_mark = -1;
    foreach (upload[i]) if (upload[i][35:32] == KIND_TRIGGER_MARK) fire_from_mark = upload[i][31:0];
    if (fire_from_mark != pin_cycle + PIN_MARK_DELAY)
      check_fail($sformatf("capture 2: trigger mark %0d for a pin edge in cycle %0d", fire_from_mark,
                           pin_cycle));
    capture_check(setup, upload, count, capture_start(setup.name, upload), fire_from_mark, fire_from_mark);
    check_reject_events(setup.name, rejects);
    if (upload_has(upload, {4'd8, 2'd2, not_granted[29:0]}) != 1)
      check_fail($sformatf("capture 2: the return %h is not in the trace once as not granted", not_granted));
    if (upload_has(upload, {4'd9, 4'd0, 12'd4001, 1'b0, 15'd28000}) != 1)
      check_fail("capture 2: the refused window write is not in the trace once");

    // for the next part
    trace_setup_carried = setup;
    trace_withheld_carried = withheld;
  endtask

  task automatic scenario_trace_part2();
    capture_setup_t setup = trace_setup_carried;
    bit [35:0] upload[$];
    bit [31:0] value;
    bit [31:0] rejects [3];
    bit [31:0] not_granted;
    longint fire;
    int count;
    int withheld = trace_withheld_carried;
    real armed_at;

    // Capture 3: fill and wrap the buffer, then fire on the first completion of the silent
    // connection, whose source is off, and keep only even limits of port 1's credit updates
    setup.name = "capture 3";
    setup.select = 9;
    setup.post_trigger = 5000;
    setup.source_enable = 10'h3FF & ~10'h008;
    setup.filter_sources = 10'h020;
    setup.filter_mask = 32'h0000_0001;
    setup.filter_value = 32'h0000_0000;
    setup.match_source = 3;
    setup.match_mask = 32'h0FFF_0000;
    setup.match_value = 32'(withheld) << 16;
    trace_setup(setup);
    read_reject_counters(rejects);
    trace_arm(setup);
    armed_at = $realtime;
    do begin
      #(10000);
      read_register(REG_TRACE_COUNT, value);
    end while (value < TRACE_ENTRIES && $realtime - armed_at < 3.0e6);
    if (value != TRACE_ENTRIES) check_fail($sformatf("capture 3: TRACE_COUNT reached only %0d", value));
    $display("%t capture 3: buffer full after %.0f us, running on to wrap it", $realtime,
             ($realtime - armed_at) / 1000.0);

    // reads while capturing give zeros
    trace_read(4, upload);
    foreach (upload[i])
      if (upload[i] != 0) check_fail($sformatf("capture 3: entry %0d read while capturing is %h", i, upload[i]));
    #(($realtime - armed_at) / 2.0);
    read_register(REG_TRACE_STATUS, value);
    if (value[1:0] != 0) check_fail($sformatf("capture 3: TRACE_STATUS reads %h before the match", value));
    u_phy1.connections.push_back(withheld);
    $display("%t connection %0d starts sending", $realtime, withheld);
    do begin
      #(2000);
      read_register(REG_TRACE_STATUS, value);
    end while (!value[0] && $realtime - armed_at < 6.0e6);
    if (!value[0]) check_fail("capture 3: the match trigger never fired");
    not_granted = {16'h3456, 1'b0, 15'd32765};
    host_return(not_granted);
    refused_window_write(4002, 28500);
    trace_wait_done(setup, 2.0e6);
    read_register(REG_TRACE_COUNT, value);
    count = int'(value);
    capture_upload(count, upload);
    fire = -1;
    foreach (capture_log[i])
      if (fire < 0 && capture_log[i].cycle >= capture_arm_seen && capture_fires(setup, capture_log[i]))
        fire = capture_log[i].cycle;
    capture_check(setup, upload, count, capture_arm_seen, -1, fire);
    check_reject_events(setup.name, rejects);
    if (upload_has(upload, {4'd8, 2'd2, not_granted[29:0]}) != 1)
      check_fail($sformatf("capture 3: the return %h is not in the trace once as not granted", not_granted));
    if (upload_has(upload, {4'd9, 4'd0, 12'd4002, 1'b0, 15'd28500}) != 1)
      check_fail("capture 3: the refused window write is not in the trace once");
    begin
      int lost_marks = 0;
      foreach (upload[i]) if (upload[i][35:32] == KIND_LOST_MARK) lost_marks++;
      if (lost_marks == 0) check_fail("capture 3: no lost mark, so no source collision was checked");
    end

    // Capture 4: a select that never fires, ended by the stop bit
    setup.name = "capture 4";
    setup.select = 10;
    setup.post_trigger = 100;
    setup.source_enable = 10'h3FF;
    setup.filter_sources = 0;
    trace_setup(setup);
    trace_arm(setup);
    #(20000);
    trace_stop(setup);
    read_register(REG_TRACE_COUNT, value);
    count = int'(value);
    capture_upload(count, upload);
    check_stopped(setup, upload, count, capture_start(setup.name, upload));

    // for the next part
    trace_setup_carried = setup;
  endtask

  task automatic scenario_trace_part3();
    capture_setup_t setup = trace_setup_carried;
    bit [35:0] upload[$];
    bit [31:0] rejects [3];
    longint fire;
    bit [31:0] malformed;
    bit [1:0]  malformed_reason;

    // Capture 5: a malformed return from the host is the first return rejected
    setup.name = "capture 5";
    setup.select = 6;
    setup.post_trigger = 300;
    trace_setup(setup);
    read_reject_counters(rejects);
    trace_arm(setup);
    #(5000);
    malformed = {16'h4567, 1'b1, 15'd123};
    malformed_reason = wrong_expected ? 2'd2 : 2'd1;
    $display("%t returning %h, reserved bit set, from the host", $realtime, malformed);
    host_return(malformed);
    ref_count(COUNTER_RETURN_MALFORMED, 1);
    trace_wait_done(setup, 1.0e6);
    capture_select_check(setup, rejects, upload, fire);
    if (upload_has(upload, {4'd8, malformed_reason, malformed[29:0]}) != 1)
      check_fail($sformatf("capture 5: the return %h is not in the trace once as malformed", malformed));
    if (event_data_at(8, fire) != {malformed_reason, malformed[29:0]})
      check_fail($sformatf("capture 5: the trigger fired in cycle %0d on reject event %h, not on %h",
                           fire, event_data_at(8, fire), {malformed_reason, malformed[29:0]}));

    // Capture 6: a refused window write
    setup.name = "capture 6";
    setup.select = 7;
    trace_setup(setup);
    read_reject_counters(rejects);
    trace_arm(setup);
    #(5000);
    refused_window_write(4003, 28672);
    trace_wait_done(setup, 1.0e6);
    capture_select_check(setup, rejects, upload, fire);
    if (upload_has(upload, {4'd9, 4'd0, 12'd4003, 1'b0, wrong_expected ? 15'd28671 : 15'd28672}) != 1)
      check_fail("capture 6: the refused window write is not in the trace once");

    // Capture 7: at once, with the lost count driven to saturation
    setup.name = "capture 7";
    setup.select = 8;
    setup.post_trigger = 4000;
    trace_setup(setup);
    read_reject_counters(rejects);
    trace_arm(setup);
    lost_deposit_wanted = 1;
    trace_wait_done(setup, 2.0e6);
    lost_deposit_wanted = 0;
    if (lost_deposit_cycle < 0) check_fail("capture 7: no cycle was found for the lost-count deposit");
    else $display("%t capture 7: lost count set to %h in cycle %0d", $realtime, lost_deposit_value,
                  lost_deposit_cycle);
    capture_select_check(setup, rejects, upload, fire);
    begin
      int saturated = 0;
      foreach (upload[i]) if (upload[i] == {KIND_LOST_MARK, 32'h0000_FFFF}) saturated++;
      if (saturated != (wrong_expected ? 2 : 1))
        check_fail($sformatf("capture 7: %0d lost marks of 65535", saturated));
      if (replay_saturations == 0)
        check_fail("capture 7: no event was lost on the full count, so it never saturated");
      else
        $display("%t capture 7: %0d events lost on the full count, %0d saturated lost mark",
                 $realtime, replay_saturations, saturated);
    end

    // Capture 8: a dropped segment, with a late one sent in case no sync is answered first
    setup.name = "capture 8";
    setup.select = 1;
    setup.post_trigger = 300;
    trace_setup(setup);
    read_reject_counters(rejects);
    trace_arm(setup);
    #(2000);
    begin
      int late = u_phy0.connections[0];
      u_phy0.send_raw(0, late, 16'd0, 16'd0, u_phy0.next_sequence[late] - 16'd100, 40, 1, 1, 0);
    end
    trace_wait_done(setup, 1.0e6);
    capture_select_check(setup, rejects, upload, fire);

    // for the next part
    trace_setup_carried = setup;
  endtask

  task automatic scenario_trace_part4();
    capture_setup_t setup = trace_setup_carried;
    bit [35:0] upload[$];
    bit [31:0] value;
    bit [31:0] rejects [3];
    longint fire;
    int attempts;

    // Capture 9: port 0 goes down on a receive reset
    setup.name = "capture 9";
    setup.select = 2;
    trace_setup(setup);
    read_reject_counters(rejects);
    trace_arm(setup);
    #(2000);
    receive_reset(0);
    trace_wait_done(setup, 1.0e6);
    capture_select_check(setup, rejects, upload, fire);
    wait_port_up(0);

    // Capture 10: a completion with status 3, from a receive reset during a long payload write
    setup.name = "capture 10";
    setup.select = 3;
    set_traffic(1484, 1484, 0);
    trace_setup(setup);
    read_reject_counters(rejects);
    trace_arm(setup);
    value = 0;
    for (attempts = 0; attempts < 20 && !value[0]; attempts++) begin
      longint seen = port_grants[0];
      wait (port_grants[0] != seen);
      receive_reset(0);
      #(60000);
      read_register(REG_TRACE_STATUS, value);
    end
    $display("%t capture 10: %0d receive resets for a lost frame", $realtime, attempts);
    set_traffic(0, 60, 0);
    trace_wait_done(setup, 1.0e6);
    capture_select_check(setup, rejects, upload, fire);
    wait_port_up(0);

    // Capture 11: a read error from a mem reset. Payloads written around it are lost by design,
    // and the core reset that must follow comes with capture 12.
    setup.name = "capture 11";
    setup.select = 5;
    payload_check_on = 0;
    trace_setup(setup);
    read_reject_counters(rejects);
    trace_arm(setup);
    value = 0;
    for (attempts = 0; attempts < 10 && !value[0]; attempts++) begin
      domain_reset("mem", 2000.0);
      wait_release("mem");
      #(2000);
      read_register(REG_TRACE_STATUS, value);
    end
    $display("%t capture 11: %0d mem resets for a read error", $realtime, attempts);
    trace_wait_done(setup, 1.0e6);
    capture_select_check(setup, rejects, upload, fire);

    // for the next part
    trace_setup_carried = setup;
  endtask

  task automatic scenario_trace_part5();
    capture_setup_t setup = trace_setup_carried;
    bit [35:0] upload[$];
    bit [31:0] value;
    bit [31:0] rejects [3];
    longint fire;
    int retried;
    int attempts;
    bit refused;

    // Capture 12: RETRY, the first capture after the core reset. The bridge drops every word
    // for 1 ms after the reset, long after the 82 us rebuild has filled the prefetch queues, so
    // engine 3's queue is emptied instead by holding its prefetch input while one of its
    // connections sends. The hold keeps the buffer in the allocator's output register.
    traffic(0);
    #(20000);
    domain_reset("core", 0.0);
    wait_release("core");
    u_phy0.requests.delete();
    u_phy1.requests.delete();
    u_phy0.reset_connections();
    u_phy1.reset_connections();
    wait_ready();
    write_register(REG_SWEEP_INTERVAL, 32'd64);
    setup_rings();
    setup.name = "capture 12";
    setup.select = 4;
    setup.post_trigger = 200;
    trace_setup(setup);
    read_reject_counters(rejects);
    trace_arm(setup);
    retried = 4007;
    configure(retried, 1, 0, 0, 16, refused);
    if (refused)
      check_fail($sformatf("window of connection %0d refused after the core reset", retried));

    // Send until the queue runs dry and a segment is answered RETRY. The hold starts and ends
    // just after a rising edge, so that the taps sampled on the falling edge see the handshake
    // that the allocator sees.
    @(posedge core_clk);
    #(1);
    force dut.u_rbm.g_engine[3].u_engine.prefetch_ready = 1'b0;
    for (attempts = 0; attempts < 12 && first_fire_at(setup, capture_arm_seen) < 0; attempts++) begin
      u_phy0.send_next(retried, 0);
      #(3000);
    end
    @(posedge core_clk);
    #(1);
    release dut.u_rbm.g_engine[3].u_engine.prefetch_ready;
    $display("%t connection %0d sent %0d segments with engine 3's prefetch held", $realtime,
             retried, attempts);
    if (first_fire_at(setup, capture_arm_seen) < 0)
      check_fail($sformatf("capture 12: no RETRY after %0d segments of connection %0d", attempts,
                           retried));

    open_connections(64, 48);
    active.push_back(retried);
    u_phy0.connections.push_back(retried);
    payload_check_on = 1;
    traffic(1);
    trace_wait_done(setup, 2.0e6);
    capture_select_check(setup, rejects, upload, fire);
    value = event_data_at(0, fire);
    if (value[31:30] != RSP_RETRY || value[27:16] != 12'(wrong_expected ? retried + 1 : retried))
      check_fail($sformatf("capture 12: the trigger fired in cycle %0d on response %h, not on a RETRY of %0d",
                           fire, value, retried));
    read_register(REG_MEMORY_STATUS, value);
    if (value[0]) check_fail("memory fault still set after the core reset");

    traffic(0);
    $display("%t traffic stopped", $realtime);
    report_ports();
    drain(400000.0);
    compare_state();
    finish_checks("trace");
  endtask

  // The first part runs in the scenario's own process and each later part in a process of
  // its own, because the C++ of the whole scenario in one process took minutes to compile.
  task automatic scenario_trace();
    scenario_trace_part1();
    trace_part = 2;
  endtask

  initial begin wait (trace_part == 2); scenario_trace_part2(); trace_part = 3; end
  initial begin wait (trace_part == 3); scenario_trace_part3(); trace_part = 4; end
  initial begin wait (trace_part == 4); scenario_trace_part4(); trace_part = 5; end
  initial begin wait (trace_part == 5); scenario_trace_part5(); end
