// Register access and connection setup

  // failures
  int check_errors = 0;
  int check_limit = 20;

  function automatic void check_fail(string text);
    $display("%t CHECK ERROR: %s", $realtime, text);
    check_errors++;
  endfunction

  // register map
  localparam bit [31:0] BLOCK_ID = 32'h52424D01;
  localparam bit [15:0] REG_ID = 16'h000;
  localparam bit [15:0] REG_STATUS = 16'h004;
  localparam bit [15:0] REG_CONTROL = 16'h008;
  localparam bit [15:0] REG_SNAPSHOT = 16'h00C;
  localparam bit [15:0] REG_FREE_TOTAL = 16'h010;
  localparam bit [15:0] REG_INFLIGHT_TOTAL = 16'h014;
  localparam bit [15:0] REG_WINDOW_SUM = 16'h018;
  localparam bit [15:0] REG_SWEEP_INTERVAL = 16'h01C;
  localparam bit [15:0] REG_HIGH_WATER_CLEAR = 16'h020;
  localparam bit [15:0] REG_CONN_INDEX = 16'h040;
  localparam bit [15:0] REG_CONN_CONFIG = 16'h044;
  localparam bit [15:0] REG_CONN_COMMAND = 16'h048;
  localparam bit [15:0] REG_CONN_STATE0 = 16'h04C;
  localparam bit [15:0] REG_CONN_STATE1 = 16'h050;
  localparam bit [15:0] REG_CONN_STATE2 = 16'h054;
  localparam bit [15:0] REG_CONN_STATE3 = 16'h058;
  localparam bit [15:0] REG_CONN_STATE4 = 16'h05C;
  localparam bit [15:0] REG_COUNTERS = 16'h100;

  // STATUS bits
  localparam int STATUS_READY = 0;
  localparam int STATUS_CLEAR_BUSY = 1;

  // CONN_COMMAND values
  localparam bit [31:0] COMMAND_WRITE = 32'd1;
  localparam bit [31:0] COMMAND_READ = 32'd2;
  localparam bit [31:0] COMMAND_READ_CLEAR = 32'd3;
  localparam bit [15:0] REG_RESET_CONTROL = 16'h1000;
  localparam bit [15:0] REG_RESET_STATUS = 16'h1004;
  localparam bit [15:0] REG_MEMORY_STATUS = 16'h1010;
  localparam bit [15:0] REG_MEMORY_BUSY = 16'h1018;
  localparam bit [15:0] REG_MEMORY_TOTAL = 16'h101C;

  localparam int RING_SIZE_LOG2 = 10;
  localparam bit [31:0] HOST_RETURN_RING = 32'h424_0000;

  // Block counters by index. WINDOW_REFUSED (15) is left out because the full-rate scenario
  // declares it.
  localparam int COUNTER_RETURN_MALFORMED = 0;
  localparam int COUNTER_RETURN_NOT_GRANTED = 1;
  localparam int COUNTER_RETURN_STALE = 2;
  localparam int COUNTER_RETURN_ACCEPTED = 3;
  localparam int COUNTER_SEG_LATE = 4;
  localparam int COUNTER_SEG_OVERRUN = 5;
  localparam int COUNTER_SEG_DISABLED = 6;
  localparam int COUNTER_SEG_WRONG_PORT = 7;
  localparam int COUNTER_SEG_ORPHAN = 8;
  localparam int COUNTER_SEG_RETRY = 9;
  localparam int COUNTER_SEG_GRANTED = 10;
  localparam int COUNTER_SYNC_RECEIVED = 11;
  localparam int COUNTER_GAPS = 12;
  localparam int COUNTER_MESSAGES_ABORTED = 13;
  localparam int COUNTER_PORT_ABORTS = 14;
  localparam int COUNTER_FRAME_LOST = 16;
  localparam int COUNTER_COMPLETIONS = 17;
  localparam int COUNTER_CREDIT_UPDATES = 18;
  localparam int COUNTER_COUNT = 19;

  function automatic bit [15:0] cq_control(int ring);
    return 16'h200 + 16'(ring * 32);
  endfunction

  function automatic bit [15:0] rr_control(int ring);
    return 16'h280 + 16'(ring * 32);
  endfunction

  function automatic bit [15:0] emulator_register(int emulator, int offset);
    return 16'h1200 + 16'(emulator * 64 + offset);
  endfunction

  task automatic write_register(bit [15:0] address, bit [31:0] value);
    u_host.register_write(address, value);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] value);
    u_host.register_read(address, value);
  endtask

  task automatic read_counter(int counter, output bit [31:0] value);
    read_register(REG_COUNTERS + 16'(counter * 4), value);
  endtask

  task automatic read_all_counters(output bit [31:0] values [COUNTER_COUNT]);
    for (int counter = 0; counter < COUNTER_COUNT; counter++) read_counter(counter, values[counter]);
  endtask

  // wait for a connection command to finish
  task automatic wait_command(output bit refused);
    bit [31:0] value;
    int polls = 0;
    do begin
      read_register(REG_CONN_COMMAND, value);
      polls++;
    end while (value[31] && polls < 100);
    if (value[31]) check_fail("connection command still busy after 100 polls");
    refused = value[1];
  endtask

  int configured_port [int];

  // The sender takes the new window even when the block refuses it.
  task automatic configure(int connection, bit enable, int port, int consumer, int window,
                           output bit refused);
    write_register(REG_CONN_INDEX, 32'(connection));
    write_register(REG_CONN_CONFIG, {1'b0, 15'(window), 12'd0, 2'(consumer), 1'(port), enable});
    write_register(REG_CONN_COMMAND, 32'd1);
    wait_command(refused);
    configured_port[connection] = port;
    if (port == 0) u_phy0.window[connection] = window;
    else u_phy1.window[connection] = window;
  endtask

  // power-up to the block's ready flag
  int ready_poll_limit = 200;

  task automatic wait_ready();
    bit [31:0] value;
    int polls = 0;
    do begin
      #(2000);
      read_register(REG_STATUS, value);
      polls++;
    end while (!value[0] && polls < ready_poll_limit);
    if (!value[0]) check_fail($sformatf("block not ready after %0d polls", polls));
    else $display("%t block ready", $realtime);
  endtask

  task automatic power_up();
    u_sdram.powerup_wait = 10000.0;
    u_phy0.ppm = 100.0;
    u_phy1.ppm = -100.0;
    #(1000);
    reset_button_n = 1;
    wait_ready();
  endtask

  // Enable the four completion rings, the three return rings and both emulators. The
  // emulators inject bad returns only when return_injection is set.
  real ring_ready_limit_ns = 1.0e6;
  bit [31:0] return_injection = 0;

  task automatic setup_rings();
    bit [31:0] value;
    for (int ring = 0; ring < 4; ring++)
      write_register(cq_control(ring), {11'd0, 5'(RING_SIZE_LOG2), 15'd0, 1'b1});
    for (int ring = 0; ring < 3; ring++)
      write_register(rr_control(ring), {11'd0, 5'(RING_SIZE_LOG2), 15'd0, 1'b1});
    for (int emulator = 0; emulator < 2; emulator++) begin
      write_register(emulator_register(emulator, 4), {16'd600, 16'd100});
      write_register(emulator_register(emulator, 12), 32'h1234_5678 + 32'(emulator));
      if (return_injection != 0) write_register(emulator_register(emulator, 8), return_injection);
      write_register(emulator_register(emulator, 0), {30'd0, return_injection != 0, 1'b1});
    end
    for (int ring = 0; ring < 4; ring++) begin
      real start = $realtime;
      do begin
        #(2000);
        read_register(cq_control(ring) + 16'h4, value);
      end while (!value[0] && $realtime - start < ring_ready_limit_ns);
      if (!value[0])
        check_fail($sformatf("completion ring %0d not ready %.0f us after its enable", ring,
                             ring_ready_limit_ns / 1000.0));
    end
    $display("%t rings ready", $realtime);
  endtask

  // ring 2 belongs to host software, so a handle written there is a return the test controls
  int host_return_index = 0;

  task automatic host_return(bit [31:0] handle);
    bit [31:0] words[$];
    words.push_back(handle);
    u_host.memory_write(HOST_RETURN_RING + 32'(host_return_index * 4), words);
    host_return_index++;
    write_register(rr_control(2) + 16'h8, 32'(host_return_index));
  endtask

  // traffic shape shared by the scenarios
  task automatic set_traffic(int minimum, int maximum, int crc_per_mille);
    u_phy0.payload_minimum = minimum;
    u_phy0.payload_maximum = maximum;
    u_phy1.payload_minimum = minimum;
    u_phy1.payload_maximum = maximum;
    u_phy0.crc_error_per_mille = crc_per_mille;
    u_phy1.crc_error_per_mille = crc_per_mille;
  endtask

  task automatic traffic(bit on);
    u_phy0.traffic_on = on;
    u_phy1.traffic_on = on;
  endtask

  // Short frames on both ports with CRC errors, the senders stalled now and then. Each
  // testbench supplies smoke_step(), which reports progress after every 15 us step.
  task automatic smoke_traffic();
    open_connections(16, 8);
    set_traffic(0, 120, 20);
    traffic(1);
    $display("%t traffic on both ports", $realtime);
    for (int step = 0; step < 6; step++) begin
      #(15000);
      u_phy0.idle_gap_ns = step % 2 == 0 ? 2000.0 : 0.0;
      u_phy1.traffic_on = step % 3 != 1;
      smoke_step(step);
    end
    traffic(0);
    $display("%t traffic stopped", $realtime);
  endtask

  // open a set of connections, alternating ports, each completed to the ring of its port
  int active [$];

  task automatic open_connections(int count, int window);
    bit refused;
    active.delete();
    u_phy0.connections.delete();
    u_phy1.connections.delete();
    for (int index = 0; index < count; index++) begin
      int connection = index * 37 % 4096;
      int port = index % 2;
      configure(connection, 1, port, port, window, refused);
      if (refused) check_fail($sformatf("configuration of connection %0d refused", connection));
      active.push_back(connection);
      if (port == 0) u_phy0.connections.push_back(connection);
      else u_phy1.connections.push_back(connection);
    end
    $display("%t %0d connections open, window %0d", $realtime, count, window);
  endtask

  function automatic int sender_credit(int connection);
    return configured_port[connection] == 0 ? u_phy0.credit(connection) : u_phy1.credit(connection);
  endfunction

  function automatic int sender_window(int connection);
    return configured_port[connection] == 0 ? u_phy0.window[connection] : u_phy1.window[connection];
  endfunction

  // Wait until every sender holds its whole window again. Each testbench supplies
  // credit_detail(), which adds what it knows of the block's record to a failure.
  task automatic drain(real timeout_ns);
    real start = $realtime;
    bit full;
    do begin
      #(5000);
      full = 1;
      foreach (active[i])
        if (sender_credit(active[i]) != sender_window(active[i])) full = 0;
    end while (!full && $realtime - start < timeout_ns);
    if (full) begin
      $display("%t every window full again", $realtime);
      return;
    end
    foreach (active[i])
      if (sender_credit(active[i]) != sender_window(active[i]))
        check_fail($sformatf("connection %0d has credit %0d of window %0d at its sender after %.0f us%s",
                             active[i], sender_credit(active[i]), sender_window(active[i]),
                             timeout_ns / 1000.0, credit_detail(active[i])));
  endtask
