// Clock monitor scenario

  localparam bit [15:0] REG_CLOCK_WINDOWS = 16'h1040;
  localparam bit [15:0] REG_CLOCK_STOPPED = 16'h1044;
  localparam bit [15:0] REG_CLOCK_COUNTS = 16'h1048;
  localparam int MEASURED_CLOCKS = 6;
  localparam int WINDOW_CYCLES = 50000;
  localparam int STOP_CYCLES = 1024;
  localparam int COUNT_STEP = 16;

  // Two flops of the synchronizer, the edge that samples the toggle and the register stage
  // may each add a core cycle to the stopped bit's set and clear.
  localparam int MONITOR_DELAY_CYCLES = 4;

  // 3% slow in frequency, as a period offset
  localparam real SLOW_FACTOR = 0.97;
  localparam real SLOW_PPM = (1.0 / SLOW_FACTOR - 1.0) * 1.0e6;

  localparam real WINDOW_POLL_NS = 5000.0;
  localparam int  CLOCK_CHECKS = 26;

  // Count registers in address order, which is also the order of the CLOCK_STOPPED bits
  string clock_names [MEASURED_CLOCKS] = '{"rx0", "rx1", "usb", "mem", "capture", "core"};

  // A negative run names one check, which then gets a wrong expected value where the check
  // forms it
  string clocks_fault = "";
  int    clocks_checks = 0;

  // CLOCK_WINDOWS advances seen one poll after the last value, moves by more than one, and
  // the longest register read
  int  windows_seen = -1;
  real windows_time = 0.0;
  real advance_time [int];
  int  windows_jumps = 0;
  real read_ns_maximum = 0.0;

  typedef struct {
    real        start;
    real        finish;
    bit  [31:0] value;
  } timed_read_t;

  task automatic clocks_require(string check, bit condition, string failure);
    if (!condition) check_fail({check, ": ", failure});
    else clocks_checks++;
  endtask

  // Time base of the testbench's clocks: the window is 50,000 periods of the core clock that
  // the PLL model makes at twice the reference.
  function automatic real reference_period_ns();
    return 40.0 * (1.0 + ref_ppm * 1.0e-6);
  endfunction

  function automatic real core_period_ns();
    return reference_period_ns() / 2.0;
  endfunction

  function automatic real clock_period_ns(int clock);
    case (clock)
      0: return 8.0 * (1.0 + u_phy0.ppm * 1.0e-6);
      1: return 8.0 * (1.0 + u_phy1.ppm * 1.0e-6);
      2: return 10.0 * (1.0 + usb_ppm * 1.0e-6);
      3, 4: return reference_period_ns() / 5.0;
      default: return core_period_ns();
    endcase
  endfunction

  function automatic real window_ns();
    return real'(WINDOW_CYCLES) * core_period_ns();
  endfunction

  function automatic real expected_count(int clock);
    return window_ns() / clock_period_ns(clock);
  endfunction

  task automatic timed_read(bit [15:0] address, output timed_read_t result);
    result.start = $realtime;
    read_register(address, result.value);
    result.finish = $realtime;
    if (result.finish - result.start > read_ns_maximum) read_ns_maximum = result.finish - result.start;
  endtask

  // Poll CLOCK_WINDOWS until it reaches the target, noting each advance seen one poll after
  // the value before it
  task automatic wait_windows(int target);
    timed_read_t windows;
    real start = $realtime;
    real limit = start + real'(target - windows_seen + 1) * window_ns() + 100000.0;
    do begin
      timed_read(REG_CLOCK_WINDOWS, windows);
      if (windows_seen >= 0 && int'(windows.value) == windows_seen + 1 &&
          windows.start - windows_time <= WINDOW_POLL_NS + read_ns_maximum)
        advance_time[int'(windows.value)] = windows.finish;
      if (windows_seen >= 0 && windows.start - windows_time <= WINDOW_POLL_NS + read_ns_maximum &&
          int'(windows.value) != windows_seen && int'(windows.value) != windows_seen + 1) begin
        windows_jumps++;
        $display("%t CLOCK_WINDOWS moved from %0d to %0d in one poll", $realtime, windows_seen,
                 windows.value);
      end
      windows_seen = int'(windows.value);
      windows_time = windows.start;
      if (windows_seen < target) #(WINDOW_POLL_NS);
    end while (windows_seen < target && $realtime < limit);
    if (windows_seen < target)
      check_fail($sformatf("CLOCK_WINDOWS reads %0d, not %0d, after %.0f us", windows_seen, target,
                           ($realtime - start) / 1000.0));
    else
      $display("%t CLOCK_WINDOWS reads %0d", $realtime, windows_seen);
  endtask

  // Every pair of advances seen in consecutive windows must lie one window apart, within two
  // polls and reads, and no poll may see CLOCK_WINDOWS move by more than one.
  task automatic check_windows();
    int  pairs = 0;
    int  wrong = 0;
    real slack = 2.0 * (WINDOW_POLL_NS + read_ns_maximum);
    real expected = window_ns() + (clocks_fault == "windows" ? 2.0 * slack : 0.0);
    string worst = "";
    foreach (advance_time[index])
      if (advance_time.exists(index - 1)) begin
        real interval = advance_time[index] - advance_time[index - 1];
        pairs++;
        if (interval < expected - slack || interval > expected + slack) begin
          wrong++;
          worst = $sformatf(", %0d came %.1f us after %0d", index, interval / 1000.0, index - 1);
        end
      end
    $display("%t %0d CLOCK_WINDOWS intervals measured", $realtime, pairs);
    clocks_require("windows", pairs > 0 && wrong == 0 && windows_jumps == 0,
                   $sformatf("%0d of %0d intervals not %.1f us within %.1f, %0d moves by more than one%s",
                             wrong, pairs, expected / 1000.0, slack / 1000.0, windows_jumps, worst));
  endtask

  // Read every count and judge each against its expected value in a check of its own. A
  // stopped clock reads exactly 0 and the core clock exactly 50,000. A count is 16 times the
  // toggle changes seen in the window, so any other clock lies within 16 of its cycles.
  task automatic check_counts(string part, real expected [MEASURED_CLOCKS]);
    bit [31:0] count;
    string check;
    real tolerance;
    real wanted;
    for (int clock = 0; clock < MEASURED_CLOCKS; clock++) begin
      check = {part, "_", clock_names[clock]};
      tolerance = clock == 5 || expected[clock] == 0.0 ? 0.0 : real'(COUNT_STEP);
      wanted = expected[clock] + (clocks_fault == check ? 2.0 * tolerance + 1.0 : 0.0);
      read_register(REG_CLOCK_COUNTS + 16'(clock * 4), count);
      $display("%t   %s %0d, expected %.1f, difference %.1f", $realtime, clock_names[clock], count,
               wanted, real'(count) - wanted);
      clocks_require(check, real'(count) >= wanted - tolerance && real'(count) <= wanted + tolerance,
                     $sformatf("CLOCK_%s reads %0d, expected %.1f within %.0f", clock_names[clock].toupper(),
                               count, wanted, tolerance));
    end
  endtask

  function automatic void nominal_counts(output real expected [MEASURED_CLOCKS]);
    for (int clock = 0; clock < MEASURED_CLOCKS; clock++) expected[clock] = expected_count(clock);
  endfunction

  task automatic clocks_nominal();
    real expected [MEASURED_CLOCKS];
    bit [31:0] stopped;
    bit [31:0] wanted;

    // Window 2 is the first to begin after the system reset's release and the first count.
    wait_windows(2);
    $display("%t counts with the testbench's clocks", $realtime);
    nominal_counts(expected);
    check_counts("nominal", expected);
    read_register(REG_CLOCK_STOPPED, stopped);
    wanted = clocks_fault == "nominal_stopped" ? 32'h1F : 32'h0;
    clocks_require("nominal_stopped", stopped == wanted,
                   $sformatf("CLOCK_STOPPED reads %h with every clock running, expected %h", stopped, wanted));
  endtask

  // Stop rx1 and hold the rx0 domain in reset. Poll CLOCK_STOPPED back to back through the
  // stopped bit's set. The bit must not be set before 1,024 core cycles have passed since the
  // last toggle change, which came at most 16 receive cycles before the stop.
  task automatic clocks_stop();
    real expected [MEASURED_CLOCKS];
    timed_read_t poll;
    bit [31:0] status;
    bit [31:0] stopped;
    bit [31:0] wanted;
    real stop_time;
    real early_limit;
    real set_limit;
    real first_set = 0.0;
    bit  early = 0;
    bit  set_in_time = 0;
    bit  judged = 0;
    int  windows_after;

    write_register(REG_RESET_CONTROL, 32'(1) << 2);
    #(2000);
    stop_time = $realtime;
    u_phy1.clock_stopped = 1;
    $display("%t rx1 clock stopped, rx0 domain held in reset", $realtime);

    early_limit = stop_time + real'(STOP_CYCLES - MONITOR_DELAY_CYCLES) * core_period_ns()
                  - real'(COUNT_STEP) * clock_period_ns(1);
    set_limit = stop_time + real'(STOP_CYCLES + MONITOR_DELAY_CYCLES) * core_period_ns();
    if (clocks_fault == "stop_early") early_limit += 2000.0;
    if (clocks_fault == "stop_bit") set_limit -= 2000.0;
    do begin
      timed_read(REG_CLOCK_STOPPED, poll);
      if (poll.value[1] && poll.finish < early_limit) early = 1;
      if (poll.value[1] && first_set == 0.0) begin
        first_set = poll.finish;
        $display("%t rx1 first read as stopped %.2f us after the stop, by a read begun %.2f us after it",
                 $realtime, (poll.finish - stop_time) / 1000.0, (poll.start - stop_time) / 1000.0);
      end
      if (!judged && poll.start >= set_limit) begin
        judged = 1;
        set_in_time = poll.value[1];
        $display("%t CLOCK_STOPPED reads %h %.2f us after the stop", $realtime, poll.value,
                 (poll.start - stop_time) / 1000.0);
      end
    end while (!judged && $realtime < set_limit + 10000.0);
    clocks_require("stop_early", !early,
                   $sformatf("rx1 read as stopped before %.2f us", (early_limit - stop_time) / 1000.0));
    clocks_require("stop_bit", set_in_time,
                   $sformatf("rx1 not read as stopped %.2f us after the stop",
                             (set_limit - stop_time) / 1000.0));

    // the first whole window after the stop
    read_register(REG_CLOCK_WINDOWS, stopped);
    windows_after = int'(stopped) + 2;
    wait_windows(windows_after);
    $display("%t counts with rx1 stopped and the rx0 domain in reset", $realtime);
    nominal_counts(expected);
    expected[1] = 0.0;
    check_counts("stop", expected);
    read_register(REG_CLOCK_STOPPED, stopped);
    wanted = clocks_fault == "stop_bits" ? 32'h3 : 32'h2;
    clocks_require("stop_bits", stopped == wanted,
                   $sformatf("CLOCK_STOPPED reads %h with rx1 stopped, expected %h", stopped, wanted));
    read_register(REG_RESET_STATUS, status);
    wanted = 32'(clocks_fault != "stop_reset");
    clocks_require("stop_reset", status[2] == wanted[0],
                   $sformatf("RESET_STATUS reads %h after the window, expected rx0 reset bit %0d", status,
                             wanted[0]));
  endtask

  // Restart rx1, release the rx0 domain and run the bridge clock 3% slow. The stopped bit must
  // clear once the toggle has changed, which takes at most 16 receive cycles.
  task automatic clocks_restart();
    real expected [MEASURED_CLOCKS];
    timed_read_t poll;
    bit [31:0] value;
    bit [31:0] wanted;
    real restart_time;
    real clear_limit;
    bit  judged = 0;
    bit  cleared = 0;
    bit  set_again = 0;
    real nominal_usb = expected_count(2);
    real usb_nominal_ppm = usb_ppm;

    write_register(REG_RESET_CONTROL, 32'd0);
    usb_ppm = SLOW_PPM;
    #(2000);
    restart_time = $realtime;
    u_phy1.clock_stopped = 0;
    $display("%t rx1 clock restarted, rx0 domain released, usb_clk %.0f%% slow", $realtime,
             100.0 * (1.0 - SLOW_FACTOR));

    clear_limit = restart_time + real'(COUNT_STEP) * clock_period_ns(1)
                  + real'(MONITOR_DELAY_CYCLES) * core_period_ns();
    do begin
      timed_read(REG_CLOCK_STOPPED, poll);
      if (!judged && poll.start >= clear_limit) begin
        judged = 1;
        cleared = !poll.value[1];
        $display("%t CLOCK_STOPPED reads %h %.2f us after the restart", $realtime, poll.value,
                 (poll.start - restart_time) / 1000.0);
      end else if (judged && poll.value[1]) begin
        set_again = 1;
      end
    end while ($realtime < restart_time + 30000.0);
    wanted = 32'(clocks_fault == "restart_clear");
    clocks_require("restart_clear", !cleared == wanted[0] && !set_again,
                   $sformatf("rx1 stopped bit %0d on the first read begun %.2f us after the restart, expected %0d, set again later %0d",
                             !cleared, (clear_limit - restart_time) / 1000.0, wanted[0], set_again));

    // the second window after the restart
    read_register(REG_CLOCK_WINDOWS, value);
    wait_windows(int'(value) + 2);
    $display("%t counts with rx1 back and usb_clk slow", $realtime);
    nominal_counts(expected);
    check_counts("restart", expected);
    read_register(REG_CLOCK_COUNTS + 16'd8, value);
    $display("%t usb_clk reads %.2f%% low against %.1f", $realtime,
             100.0 * (1.0 - real'(value) / nominal_usb), nominal_usb);
    read_register(REG_CLOCK_STOPPED, value);
    wanted = clocks_fault == "restart_stopped" ? 32'h2 : 32'h0;
    clocks_require("restart_stopped", value == wanted,
                   $sformatf("CLOCK_STOPPED reads %h with every clock running again, expected %h", value,
                             wanted));
    usb_ppm = usb_nominal_ppm;
  endtask

  task automatic scenario_clocks();
    bit [31:0] value;
    int total;
    if ($value$plusargs("clocks_fault=%s", clocks_fault))
      $display("negative run: the %s check gets a wrong expected value", clocks_fault);

    power_up();
    read_register(REG_ID, value);
    if (value != BLOCK_ID) check_fail($sformatf("ID reads %h", value));
    $display("%t reference %.0f ppm, usb_clk %.0f ppm, rx0 %.0f ppm, rx1 %.0f ppm, window %.3f us",
             $realtime, ref_ppm, usb_ppm, u_phy0.ppm, u_phy1.ppm, window_ns() / 1000.0);

    clocks_nominal();
    clocks_stop();
    clocks_restart();
    check_windows();
    $display("%t register reads took up to %.2f us", $realtime, read_ns_maximum / 1000.0);

    total = check_errors + u_sdram.errors + u_phy0.errors + u_phy1.errors + u_host.errors;
    $display("errors: checks %0d, sdram %0d, phy %0d + %0d, host %0d", check_errors, u_sdram.errors,
             u_phy0.errors, u_phy1.errors, u_host.errors);
    if (clocks_checks != CLOCK_CHECKS) begin
      $display("FAIL: clocks passed %0d checks of %0d", clocks_checks, CLOCK_CHECKS);
      total++;
    end else if (total == 0) begin
      $display("PASS: clocks, %0d checks", clocks_checks);
    end else begin
      $display("FAIL: clocks");
    end
    finish(total != 0);
  endtask
