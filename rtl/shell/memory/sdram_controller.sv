// SDR SDRAM controller

module sdram_controller #(
  // Assumed figures, typical of the -6 and -7 grades of a 32M x 32 part
  // (ISSI IS42S32320 family data sheet, AC characteristics), in cycles of
  // 8 ns. Check them against the data sheet of the part that is fitted.
  parameter int CAS_LATENCY      = 3,
  parameter int T_RCD            = 3,      // 20 ns
  parameter int T_RP             = 3,      // 20 ns
  parameter int T_RAS            = 6,      // 45 ns
  parameter int T_RC             = 9,      // 67.5 ns
  parameter int T_WR             = 2,      // two clocks
  parameter int T_RFC            = 10,     // 80 ns
  parameter int T_MRD            = 2,      // two clocks
  parameter int T_RRD            = 2,      // 14 ns
  parameter int POWER_UP_CYCLES  = 25000,  // 200 us
  parameter int INIT_REFRESHES   = 8,
  parameter int REFRESH_INTERVAL = 975,    // 7.8 us
  parameter int CAPTURE_PHASE    = 180,
  parameter int CAPTURE_LATENCY  = 3,
  parameter int RETURN_DEPTH     = 1024
) (
  input  logic        clk,
  input  logic        power_rst_n,
  input  logic        rst_n,
  input  logic        link_rst_n,
  output logic        command_rst_n,
  input  logic        capture_clk,
  output logic        ready,

  // commands, write entries and responses
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [35:0] command_data,
  input  logic        entry_valid,
  output logic        entry_ready,
  input  logic [63:0] entry_data,
  input  logic [9:0]  entry_level,
  output logic        response_valid,
  output logic [32:0] response_data,
  input  logic [10:0] response_level,

  output logic        bus_busy,

  // SDRAM pins
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // Commands are held as active-high strobes {cs, ras, cas, we}, the pins
  // inverted, so that the all-zero state of an unreset register is inhibit:
  // ACTIVE 1100, READ 1010, WRITE 1011, BURST TERMINATE 1001, PRECHARGE
  // 1101, REFRESH 1110 and LOAD MODE 1111.
  localparam logic [3:0] STROBE_INHIBIT = 4'b0000;

  // full-page bursts, sequential, write bursts as programmed
  localparam logic [12:0] MODE_REGISTER = {6'b000000, 3'(CAS_LATENCY), 1'b0, 3'b111};

  // Read words reach the memory clock domain this many cycles after the
  // decision. CAPTURE_LATENCY counts whole memory cycles from the edge that
  // loads the pin registers to the capture edge, which follows by the phase.
  localparam int READ_DELAY = CAPTURE_LATENCY + 4;

  localparam int WRITE_RECOVERY = (T_WR > 2) ? T_WR - 2 : 0;

  localparam int INIT_TIMER_WIDTH = $clog2(POWER_UP_CYCLES + T_RFC + T_MRD + T_RP) + 1;
  localparam int REFRESH_WIDTH    = $clog2(REFRESH_INTERVAL) + 1;

  // The sequencer (initialization, refresh, bank state, burst progress and
  // pins) is reset only at power-up, because the SDRAM keeps its open rows
  // and refresh debt through a mem reset. The command path is reset by the
  // mem and core resets, sampled on the clock so that it enters and leaves
  // reset on an edge and no sequencer register sees it change mid-cycle. The
  // mem sides of the FIFOs take the same reset.
  logic mem_released;

  cell_sync #(.WIDTH(2)) u_reset_sample (
    .clk   (clk),
    .rst_n (power_rst_n),
    .d     ({rst_n, link_rst_n}),
    .q     ({mem_released, command_rst_n})
  );

  // The power-up wait is the zero state, so an unreset controller waits too
  typedef enum logic [2:0] {
    INIT_WAIT,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    INIT_SETTLE,
    INIT_DONE
  } init_state_t;

  // initialization
  init_state_t init_state;
  logic [INIT_TIMER_WIDTH-1:0] init_timer;
  logic        init_zero;
  logic        initialized_q;
  logic [3:0]  init_refreshes;

  // warm reset
  logic        close_owed;
  logic        serving_next;
  logic        serving_q;

  // banks and their timers
  logic        bank_open  [4];
  logic [12:0] bank_row   [4];
  logic [3:0]  rcd_timer  [4];
  logic        rcd_done   [4];
  logic [3:0]  ras_timer  [4];
  logic [3:0]  rc_timer   [4];
  logic [3:0]  rp_timer   [4];
  logic [3:0]  wr_timer   [4];
  logic [3:0]  rrd_timer;
  logic [3:0]  rfc_timer;
  logic [3:0]  turnaround_timer;

  // refresh requests
  logic [REFRESH_WIDTH-1:0] refresh_timer;
  logic [3:0]  refresh_owed;

  // lookahead command
  logic        next_valid;
  logic        next_write;
  logic [1:0]  next_bank;
  logic [12:0] next_row;
  logic [9:0]  next_column;
  logic [9:0]  next_length;
  logic [9:0]  next_entries;
  logic        next_single;
  logic [9:0]  next_length_less;
  logic [9:0]  next_entries_less;
  logic        next_double;
  logic [10:0] next_return_need;
  logic        row_match [4];

  // burst in progress
  logic        burst_active;
  logic        burst_write;
  logic [1:0]  burst_bank;
  logic [9:0]  burst_left;
  logic        burst_final;
  logic        burst_tracked;
  logic        word_high;
  logic        end_slot;
  logic [1:0]  column_history;

  // write entries and response room
  logic [9:0]  entries_pending;
  logic [10:0] entries_wanted;
  logic [9:0]  entry_level_q;
  logic        entries_fit_q;
  logic [10:0] return_reserved;
  logic [11:0] reserved_wanted;
  logic [10:0] response_level_q;
  logic        return_fits_q;

  // column command decided in the previous cycle
  logic        column_q;
  logic        next_taken;
  logic        write_taken;
  logic        read_taken;

  assign next_taken  = column_q;
  assign write_taken = column_q && next_write;
  assign read_taken  = column_q && !next_write;

  // other commands of this cycle
  logic        lookahead_slot;
  logic        maintenance_slot;
  logic        bank_free;
  logic        lookahead_pick;
  logic        maintenance_pick;
  logic        init_precharge;
  logic        init_refresh;
  logic        init_command;
  logic        issue_activate;
  logic        issue_precharge;
  logic        issue_precharge_all;
  logic        issue_refresh;
  logic        issue_mode;
  logic        issue_terminate;

  // bank commands of the last cycle
  logic        activated  [4];
  logic        precharged [4];
  logic        activated_any;
  logic        precharged_all;
  logic        refreshed;
  logic [12:0] activated_row;

  // Stage one command ahead of the next one. The FIFO is popped only into
  // an empty stage, so the pop does not wait for this cycle's decision.
  logic        staged_valid;
  logic [35:0] staged_data;
  logic        next_load;
  logic        command_open;

  // Pop nothing in the first cycle out of reset. The read side of the FIFO
  // leaves reset two cycles after the command path.
  assign command_ready = command_valid && !staged_valid && command_open;
  assign next_load     = staged_valid && (!next_valid || next_taken);

  always_ff @(posedge clk or negedge command_rst_n) begin
    if (!command_rst_n) command_open <= 1'b0;
    else                command_open <= 1'b1;
  end

  always_ff @(posedge clk or negedge command_rst_n) begin
    if (!command_rst_n) begin
      staged_valid <= 1'b0;
      staged_data  <= '0;
    end else if (command_ready) begin
      staged_valid <= 1'b1;
      staged_data  <= command_data;
    end else if (next_load) begin
      staged_valid <= 1'b0;
    end
  end

  // decode the next command
  always_ff @(posedge clk or negedge command_rst_n) begin
    if (!command_rst_n) begin
      next_valid   <= 1'b0;
      next_write   <= 1'b0;
      next_bank    <= '0;
      next_row     <= '0;
      next_column  <= '0;
      next_length  <= '0;
      next_entries <= '0;
      next_single  <= 1'b0;
      next_double  <= 1'b0;
      next_return_need  <= '0;
      next_length_less  <= '0;
      next_entries_less <= '0;
    end else if (next_load) begin
      next_valid   <= 1'b1;
      next_write   <= staged_data[35];
      next_bank    <= staged_data[20:19];
      next_row     <= staged_data[34:22];
      next_column  <= {staged_data[21], staged_data[18:10]};
      next_length  <= staged_data[9:0];
      next_entries <= (staged_data[9:0] + 1'b1) >> 1;
      next_single  <= staged_data[9:0] == 10'd1;
      next_double  <= staged_data[9:0] == 10'd2;
      next_return_need  <= staged_data[35] ? 11'd1 : 11'(staged_data[9:0]);
      next_length_less  <= staged_data[9:0] - 1'b1;
      next_entries_less <= ((staged_data[9:0] + 1'b1) >> 1) - 1'b1;
    end else if (next_taken) begin
      next_valid <= 1'b0;
    end
  end

  // a next command that is neither new nor being taken, and one that has
  // also been there long enough for the room check to cover it
  logic next_settled;
  logic next_aged;

  always_ff @(posedge clk or negedge command_rst_n) begin
    if (!command_rst_n) begin
      next_settled <= 1'b0;
      next_aged    <= 1'b0;
    end else begin
      next_settled <= next_valid && !next_taken;
      next_aged    <= next_settled && !next_taken;
    end
  end

  // Keep the row comparison of every bank with the next command in flops.
  // An activate never coincides with a load, because it needs a next
  // command that is neither new nor being taken.
  always_ff @(posedge clk or negedge command_rst_n) begin
    if (!command_rst_n) begin
      for (int b = 0; b < 4; b++) row_match[b] <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (next_load)                                           row_match[b] <= bank_row[b] == staged_data[34:22];
        else if (issue_activate && next_bank == 2'(b))       row_match[b] <= 1'b1;
      end
    end
  end

  // check the bank state of the next command
  logic next_open;
  logic all_closed;
  logic close_ready;
  logic refresh_ready;
  logic rfc_ready;
  logic write_ending;
  logic lookahead_allowed;
  logic refresh_allowed;
  logic miss;
  logic precharge_ok;
  logic activate_ok;

  assign next_open    = bank_open[next_bank];
  assign write_ending = end_slot && burst_write;

  // ready next cycle, as the registered copies below are a cycle late
  always_comb begin
    all_closed    = 1'b1;
    close_ready   = !write_ending;
    rfc_ready     = rfc_timer <= 4'd1;
    refresh_ready = rfc_ready;
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b]) all_closed = 1'b0;
      if (bank_open[b] && (ras_timer[b] > 4'd1 || wr_timer[b] > 4'd1)) close_ready = 1'b0;
      if (rp_timer[b] > 4'd1 || rc_timer[b] > 4'd1) refresh_ready = 1'b0;
    end
  end

  assign lookahead_allowed = serving_next && refresh_owed == '0;
  assign refresh_allowed   = init_state == INIT_DONE && refresh_owed != '0;
  assign miss              = next_open && !row_match[next_bank];
  assign precharge_ok      = ras_timer[next_bank] <= 4'd1 && wr_timer[next_bank] <= 4'd1 &&
                             !(write_ending && burst_bank == next_bank) &&
                             !(burst_active && burst_bank == next_bank);
  assign activate_ok       = !next_open && rp_timer[next_bank] <= 4'd1 &&
                             rc_timer[next_bank] <= 4'd1 && rrd_timer <= 4'd1 && rfc_ready;

  // Register the checks of each command, each asking whether its timers
  // will have run out by the next cycle. That holds unless a bank command
  // went out in the last two cycles, as the bank state follows a command a
  // cycle late, so such a command blocks the next two cycles. Of the bank
  // timings only tRRD is shorter than that. The end of a write burst is
  // folded in because it loads the write recovery timer. A command then
  // needs only its flags and a free command slot.
  logic lookahead_ready;
  logic activate_ok_q;
  logic precharge_ok_q;
  logic activate_candidate;
  logic precharge_candidate;
  logic refresh_candidate;
  logic closing_candidate;
  logic bank_command_last;
  logic bank_command_before;

  // the lookahead flags go with the next command, so they share its reset
  always_ff @(posedge clk or negedge command_rst_n) begin
    if (!command_rst_n) begin
      lookahead_ready <= 1'b0;
      activate_ok_q   <= 1'b0;
      precharge_ok_q  <= 1'b0;
    end else begin
      lookahead_ready <= lookahead_allowed && next_valid && !next_taken;
      activate_ok_q   <= activate_ok;
      precharge_ok_q  <= miss && precharge_ok;
    end
  end

  assign activate_candidate  = lookahead_ready && activate_ok_q;
  assign precharge_candidate = lookahead_ready && precharge_ok_q;

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      refresh_candidate   <= 1'b0;
      closing_candidate   <= 1'b0;
      bank_command_last   <= 1'b0;
      bank_command_before <= 1'b0;
    end else begin
      refresh_candidate   <= refresh_allowed && all_closed && refresh_ready && !close_owed;
      closing_candidate   <= close_owed ? close_ready && rfc_ready :
                                          refresh_allowed && !all_closed && close_ready;
      bank_command_last   <= init_precharge || init_refresh || (lookahead_slot &&
                             (lookahead_pick || (!burst_active && maintenance_pick)));
      bank_command_before <= bank_command_last;
    end
  end

  // Decide a column command one cycle ahead and register it, so that the
  // wide fan-out of the decision starts at a flop. Every check is made on
  // the state the next cycle will have when no column command goes out in
  // this one, which is the only case in which one may go out in the next.
  logic bank_ready [4];
  logic next_ready;
  logic room_ok;
  logic burst_idle_next;
  logic turnaround_next;
  logic direction_next;
  logic column_next;

  always_comb begin
    for (int b = 0; b < 4; b++) bank_ready[b] = bank_open[b] && row_match[b] && rcd_done[b];
  end

  assign next_ready = next_aged && bank_ready[next_bank];
  assign room_ok    = return_fits_q && (!next_write || entries_fit_q);

  assign burst_idle_next = !burst_active || end_slot;
  assign turnaround_next = turnaround_timer <= 4'd1 && !(end_slot && !burst_write);

  always_comb begin
    if (burst_idle_next)  direction_next = !next_write || turnaround_next;
    else if (burst_final) direction_next = burst_write || !next_write;
    else                  direction_next = 1'b0;
  end

  // The room check is built over three registered stages from a level and a
  // claim count sampled together, so it is exact but three cycles old. A
  // column command therefore waits three cycles after the previous one, and
  // two cycles after a new command is loaded, which the wait after the
  // previous command covers.
  assign column_next = serving_q && refresh_owed == '0 && next_ready && column_history == '0 &&
                       !column_q && room_ok && direction_next;

  always_ff @(posedge clk or negedge command_rst_n) begin
    if (!command_rst_n) column_q <= 1'b0;
    else                column_q <= column_next;
  end

  // Choose the other commands of this cycle from the candidates and a free
  // slot. The controller is initialized only in INIT_DONE, and a column
  // command only goes out there. A candidate that is one cycle late on
  // close_owed is harmless: it only lets a refresh or the refresh path's
  // PRECHARGE ALL go ahead of the one that the mem reset owes.
  assign lookahead_slot   = !column_q && !end_slot && !bank_command_last && !bank_command_before;
  assign maintenance_slot = lookahead_slot && !burst_active;
  assign init_precharge   = init_state == INIT_PRECHARGE;
  assign init_refresh     = init_state == INIT_REFRESH && init_zero;

  // The PRECHARGE ALL owed to a mem reset goes out even with every bank
  // closed, so it must also wait for a refresh in progress.
  assign issue_terminate     = !column_q && end_slot;
  assign issue_precharge_all = init_precharge || (maintenance_slot && closing_candidate);
  assign issue_refresh       = init_refresh || (maintenance_slot && refresh_candidate);
  assign issue_mode          = init_state == INIT_MODE && init_zero;

  // open the next row early, unless the burst still needs this bank
  assign issue_precharge = lookahead_slot && precharge_candidate;
  assign issue_activate  = lookahead_slot && activate_candidate;

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) initialized_q <= 1'b0;
    else              initialized_q <= init_state == INIT_DONE;
  end

  // Owe a PRECHARGE ALL from the first cycle of a mem reset on an
  // initialized SDRAM, and serve commands again once it has gone out and
  // the reset has ended. A warm reset skips the power-up sequence. The debt
  // is cleared a cycle after the PRECHARGE ALL, inside the two-cycle block.
  logic mem_released_q;

  assign serving_next = init_state == INIT_DONE && mem_released && !close_owed;

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      mem_released_q <= 1'b0;
      close_owed     <= 1'b0;
      serving_q      <= 1'b0;
    end else begin
      mem_released_q <= mem_released;
      serving_q      <= serving_next;
      if (mem_released_q && !mem_released && init_state == INIT_DONE) close_owed <= 1'b1;
      else if (precharged_all)                                       close_owed <= 1'b0;
    end
  end

  // drop ready at once with the mem reset, so the ports close before it ends
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ready_q <= 1'b0;
    else        ready_q <= serving_q;
  end

  assign ready = ready_q;

  // decide write beats now and fetch their words one cycle later
  logic        write_beat;
  logic        write_high;
  logic        write_last;
  logic        write_end;
  logic        beat_q;
  logic        high_q;
  logic        last_q;
  logic        end_q;
  logic        tracked_q;

  assign write_beat  = write_taken || (burst_active && burst_write && !end_slot);
  assign write_high  = !write_taken && word_high;
  assign write_last  = write_taken ? next_single : burst_final;
  assign write_end   = end_slot && burst_write && !write_taken;
  assign entry_ready = tracked_q && (high_q || last_q);

  // add every way ahead of the decision, then pick
  logic [9:0]  pending_less;
  logic [9:0]  pending_claimed;
  logic [9:0]  pending_claimed_less;
  logic [9:0]  pending_kept;
  logic [9:0]  pending_taken;
  logic [10:0] reserved_less;
  logic [10:0] reserved_more;
  logic [10:0] reserved_read;
  logic [10:0] reserved_read_less;

  assign pending_less         = entries_pending - 1'b1;
  assign pending_claimed      = entries_pending + next_entries;
  assign pending_claimed_less = entries_pending + next_entries_less;
  assign pending_kept         = entry_ready ? pending_less : entries_pending;
  assign pending_taken        = entry_ready ? pending_claimed_less : pending_claimed;

  assign reserved_less      = return_reserved - 1'b1;
  assign reserved_more      = return_reserved + 1'b1;
  assign reserved_read      = return_reserved + 11'(next_length);
  assign reserved_read_less = return_reserved + 11'(next_length_less);

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      beat_q <= 1'b0;
      high_q <= 1'b0;
      last_q <= 1'b0;
      end_q  <= 1'b0;
    end else begin
      beat_q <= write_beat;
      high_q <= write_high;
      last_q <= write_last;
      end_q  <= write_end;
    end
  end

  // Count entries owed to bursts already issued, so that a write starts only
  // when all of its entries are in the FIFO beyond them. A burst cut by a
  // core reset runs on masked, and it must not take entries of new commands.
  always_ff @(posedge clk or negedge command_rst_n) begin
    if (!command_rst_n) begin
      tracked_q       <= 1'b0;
      entries_pending <= '0;
      entries_wanted  <= '0;
      entry_level_q   <= '0;
      entries_fit_q   <= 1'b0;
    end else begin
      tracked_q       <= write_beat && (burst_tracked || next_taken);
      entries_pending <= write_taken ? pending_taken : pending_kept;
      entries_wanted  <= 11'(entries_pending) + 11'(next_entries);
      entry_level_q   <= entry_level;
      entries_fit_q   <= 11'(entry_level_q) >= entries_wanted;
    end
  end

  // command registers, then one more stage beside the data
  logic [3:0]  command_q;
  logic [1:0]  bank_q;
  logic [12:0] address_q;
  logic [19:0] pins_q;
  logic [3:0]  lanes_q;
  logic [63:0] entry_q;
  logic        entry_high_q;
  logic        dq_enable_q;
  logic        cke_q;

  assign bank_free        = !bank_command_last && !bank_command_before;
  assign lookahead_pick   = activate_candidate || precharge_candidate;
  assign maintenance_pick = closing_candidate || refresh_candidate;
  assign init_command     = init_precharge || init_refresh || issue_mode;

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      command_q <= STROBE_INHIBIT;
      bank_q    <= '0;
      address_q <= '0;
      cke_q     <= 1'b0;
    end else begin
      cke_q <= 1'b1;

      // At most one command is chosen, so each strobe is the OR of the
      // commands that raise it, written from the flops for a shallow map
      command_q <= {column_q || end_slot || init_command || (bank_free &&
                    (lookahead_pick || (!burst_active && maintenance_pick))),
                    lookahead_slot && (lookahead_pick || (!burst_active && maintenance_pick)) ||
                    init_command,
                    column_q || init_refresh || issue_mode ||
                    (lookahead_slot && !burst_active && refresh_candidate),
                    (column_q && next_write) || issue_terminate || init_precharge || issue_mode ||
                    (lookahead_slot && (precharge_candidate || (!burst_active && closing_candidate)))};
      bank_q    <= {2{column_q || issue_activate || issue_precharge}} & next_bank;
      address_q <= ({13{column_q}}            & {3'b000, next_column}) |
                   ({13{issue_activate}}      & next_row) |
                   ({13{issue_precharge_all}} & 13'h0400) |
                   ({13{issue_mode}}          & MODE_REGISTER);
    end
  end

  // lanes_q holds the byte lanes that DQM opens, so zero masks them all
  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      pins_q       <= '0;
      lanes_q      <= '0;
      entry_high_q <= 1'b0;
      dq_enable_q  <= 1'b0;
    end else begin
      pins_q       <= {cke_q, command_q, bank_q, address_q};
      entry_high_q <= high_q;
      dq_enable_q  <= beat_q;

      // Mask only write beats without data and the cycle that ends a write.
      // Read output is never masked, because the mask acts two cycles late
      // and would cut the last words of a burst.
      if (beat_q)     lanes_q <= {4{tracked_q && entry_valid}};
      else if (end_q) lanes_q <= '0;
      else            lanes_q <= {4{cke_q && initialized_q}};
    end
  end

  // Take the entry into flops with no logic in front, which keeps the route
  // from the entry FIFO's block RAM the only delay on that path.
  always_ff @(posedge clk) entry_q <= entry_data;

  // Count each wait of the initialization down past zero, one below the
  // cycles it needs, and take the sign as the done flag, so that no compare
  // follows the carry chain.
  logic                        init_load;
  logic [INIT_TIMER_WIDTH-1:0] init_wait;

  assign init_zero = init_timer[INIT_TIMER_WIDTH-1];
  assign init_load = init_state == INIT_PRECHARGE || (init_zero && (init_state == INIT_REFRESH ||
                                                                    init_state == INIT_MODE));

  always_comb begin
    case (init_state)
      INIT_PRECHARGE: init_wait = INIT_TIMER_WIDTH'(T_RP - 2);
      INIT_REFRESH:   init_wait = INIT_TIMER_WIDTH'(T_RFC - 2);
      default:        init_wait = INIT_TIMER_WIDTH'(T_MRD - 2);
    endcase
  end

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      init_state     <= INIT_WAIT;
      init_timer     <= INIT_TIMER_WIDTH'(POWER_UP_CYCLES - 2);
      init_refreshes <= '0;
    end else begin
      if (init_load)       init_timer <= init_wait;
      else if (!init_zero) init_timer <= init_timer - 1'b1;
      case (init_state)
        INIT_WAIT: begin
          if (init_zero) init_state <= INIT_PRECHARGE;
        end
        INIT_PRECHARGE: begin
          init_state     <= INIT_REFRESH;
          init_refreshes <= 4'(INIT_REFRESHES);
        end
        INIT_REFRESH: begin
          if (init_zero) begin
            init_refreshes <= init_refreshes - 1'b1;
            if (init_refreshes == 4'd1) init_state <= INIT_MODE;
          end
        end
        // the last refresh still needs its recovery time
        INIT_MODE: begin
          if (init_zero) init_state <= INIT_SETTLE;
        end
        INIT_SETTLE: begin
          if (init_zero) init_state <= INIT_DONE;
        end
        default: init_state <= INIT_DONE;
      endcase
    end
  end

  // Keep the bank commands of the last cycle in flops and update the bank
  // state from them, a cycle after the command and with every timer loaded
  // one lower. The state then depends on no decision of the same cycle, and
  // the two-cycle block after every bank command covers the late update.
  localparam int RCD_LOAD = (T_RCD > 3) ? T_RCD - 3 : 0;
  localparam int RRD_LOAD = (T_RRD > 2) ? T_RRD - 2 : 0;

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        activated[b]  <= 1'b0;
        precharged[b] <= 1'b0;
      end
      activated_any  <= 1'b0;
      precharged_all <= 1'b0;
      refreshed      <= 1'b0;
      activated_row  <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        activated[b]  <= lookahead_slot && activate_candidate && next_bank == 2'(b);
        precharged[b] <= init_precharge || (lookahead_slot && ((!burst_active && closing_candidate) ||
                                                               (precharge_candidate &&
                                                                next_bank == 2'(b))));
      end
      activated_any  <= issue_activate;
      precharged_all <= issue_precharge_all;
      refreshed      <= issue_refresh;
      activated_row  <= next_row;
    end
  end

  // bank state and timers
  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        bank_open[b] <= 1'b0;
        bank_row[b]  <= '0;
        rcd_timer[b] <= '0;
        rcd_done[b]  <= 1'b1;
        ras_timer[b] <= '0;
        rc_timer[b]  <= '0;
        rp_timer[b]  <= '0;
        wr_timer[b]  <= '0;
      end
      rrd_timer        <= '0;
      rfc_timer        <= '0;
      turnaround_timer <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        rcd_done[b] <= rcd_timer[b] <= 4'd1;
        if (rcd_timer[b] != '0) rcd_timer[b] <= rcd_timer[b] - 1'b1;
        if (ras_timer[b] != '0) ras_timer[b] <= ras_timer[b] - 1'b1;
        if (rc_timer[b] != '0)  rc_timer[b]  <= rc_timer[b] - 1'b1;
        if (rp_timer[b] != '0)  rp_timer[b]  <= rp_timer[b] - 1'b1;
        if (wr_timer[b] != '0)  wr_timer[b]  <= wr_timer[b] - 1'b1;
      end
      if (rrd_timer != '0)        rrd_timer        <= rrd_timer - 1'b1;
      if (rfc_timer != '0)        rfc_timer        <= rfc_timer - 1'b1;
      if (turnaround_timer != '0) turnaround_timer <= turnaround_timer - 1'b1;

      for (int b = 0; b < 4; b++) begin
        if (activated[b]) begin
          bank_open[b] <= 1'b1;
          bank_row[b]  <= activated_row;
          rcd_timer[b] <= 4'(RCD_LOAD);
          rcd_done[b]  <= RCD_LOAD == 0;
          ras_timer[b] <= 4'(T_RAS - 2);
          rc_timer[b]  <= 4'(T_RC - 2);
        end
        if (precharged[b]) begin
          bank_open[b] <= 1'b0;
          rp_timer[b]  <= 4'(T_RP - 2);
        end
      end
      if (activated_any) rrd_timer <= 4'(RRD_LOAD);
      if (refreshed)     rfc_timer <= 4'(T_RFC - 2);

      // write recovery and bus turnaround count from the end of a burst
      if (end_slot && burst_write) wr_timer[burst_bank] <= 4'(WRITE_RECOVERY);
      if (end_slot && !burst_write) turnaround_timer <= 4'(CAS_LATENCY + 1);
    end
  end

  // Track the burst. A mem reset ends it early with the usual BURST
  // TERMINATE, while a core reset lets it run on masked.
  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      burst_active <= 1'b0;
      burst_write  <= 1'b0;
      burst_bank   <= '0;
      burst_left   <= '0;
      burst_final  <= 1'b0;
      word_high    <= 1'b0;
      end_slot     <= 1'b0;
      column_history <= '0;
    end else begin
      column_history <= {column_history[0], next_taken};
      if (next_taken) begin
        burst_active <= 1'b1;
        burst_write  <= next_write;
        burst_bank   <= next_bank;
        burst_left   <= next_length_less;
        burst_final  <= next_double;
        word_high    <= next_write && !next_single;
        end_slot     <= next_single;
      end else if (end_slot) begin
        burst_active <= 1'b0;
        word_high    <= 1'b0;
        end_slot     <= 1'b0;
      end else if (burst_active) begin
        burst_left  <= burst_left - 1'b1;
        burst_final <= burst_left == 10'd2;
        word_high   <= !word_high;
        end_slot    <= burst_final || !mem_released;
      end
    end
  end

  // Request a refresh each time the interval timer passes zero, and count
  // a refresh off a cycle after it goes out, like the bank state
  logic       refresh_due;
  logic [3:0] owed_kept;
  logic [3:0] owed_taken;

  assign refresh_due = refresh_timer[REFRESH_WIDTH-1];
  assign owed_kept   = refresh_owed + 4'(refresh_due);
  assign owed_taken  = refresh_owed + 4'(refresh_due) - 4'd1;

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      refresh_timer <= REFRESH_WIDTH'(REFRESH_INTERVAL - 2);
      refresh_owed  <= '0;
    end else if (init_state == INIT_DONE) begin
      refresh_timer <= refresh_due ? REFRESH_WIDTH'(REFRESH_INTERVAL - 2) : refresh_timer - 1'b1;
      refresh_owed  <= refreshed ? owed_taken : owed_kept;
    end
  end

  // Responses run through one delay line so that a write acknowledge never
  // overtakes the read words of an earlier command. A core reset drops what
  // is in flight, and the words still coming from the SDRAM are ignored.
  logic [READ_DELAY:0] read_line;
  logic [READ_DELAY:0] acknowledge_line;
  logic                acknowledge_now;
  logic                read_now;
  logic [31:0]         read_word;

  assign read_now        = read_taken || (burst_active && !burst_write && !end_slot);
  assign acknowledge_now = write_beat && write_last;

  always_ff @(posedge clk or negedge command_rst_n) begin
    if (!command_rst_n) begin
      burst_tracked    <= 1'b0;
      read_line        <= '0;
      acknowledge_line <= '0;
      return_reserved   <= '0;
      reserved_wanted   <= '0;
      response_level_q  <= '0;
      return_fits_q     <= 1'b0;
    end else begin
      if (next_taken) burst_tracked <= 1'b1;
      read_line        <= {read_line[READ_DELAY-1:0], read_now && (burst_tracked || next_taken)};
      acknowledge_line <= {acknowledge_line[READ_DELAY-1:0],
                           acknowledge_now && (burst_tracked || next_taken)};
      if (read_taken)       return_reserved <= response_valid ? reserved_read_less : reserved_read;
      else if (write_taken) return_reserved <= response_valid ? return_reserved : reserved_more;
      else                  return_reserved <= response_valid ? reserved_less : return_reserved;
      reserved_wanted   <= 12'(return_reserved) + 12'(next_return_need);
      response_level_q  <= response_level;
      return_fits_q     <= 12'(response_level_q) + reserved_wanted <= 12'(RETURN_DEPTH);
    end
  end

  assign response_valid = read_line[READ_DELAY] || acknowledge_line[READ_DELAY];
  assign response_data  = {acknowledge_line[READ_DELAY], acknowledge_line[READ_DELAY] ? 32'h0 : read_word};

  // busy cycles: a command or a data beat on the bus
  logic command_on_bus;

  assign command_on_bus = pins_q[18] && pins_q[17:15] != '0;
  assign bus_busy       = command_on_bus || dq_enable_q || read_line[CAS_LATENCY + 2];

  // pins, registered once more in the I/O cells
  logic [23:0] pin_levels;

  assign pin_levels = {pins_q[19], ~pins_q[18:15], pins_q[14:0], ~lanes_q};

  io_ddr_out #(.WIDTH(24)) u_command_pins (
    .clk       (clk),
    .rise_data (pin_levels),
    .fall_data (pin_levels),
    .pad       ({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                 sdram_ba, sdram_a, sdram_dqm})
  );

  // Forward the clock inverted, so the SDRAM samples in the middle of every
  // command and data bit that leaves through the same kind of I/O register.
  io_ddr_out #(.WIDTH(1)) u_clock_pin (
    .clk       (clk),
    .rise_data (1'b0),
    .fall_data (1'b1),
    .pad       (sdram_clk)
  );

  // The I/O cell of a DQ pin has one clock, which the capture register
  // takes. Write data and its enable therefore leave from fabric registers,
  // one cycle late like the other pins.
  logic [31:0] dq_pad_out;

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) dq_pad_out <= '0;
    else              dq_pad_out <= entry_high_q ? entry_q[63:32] : entry_q[31:0];
  end

  // Give every pin its own enable register, so that the floorplan can place
  // it beside the pin with the data bit. It holds the buffer's T input, high
  // for a floating pin, so that no inverter stands between it and the pad.
  // The keep attribute stops synthesis from merging the 32 equal registers
  // back into one.
  logic [31:0] dq_pad_tristate;
  logic [31:0] dq_from_pad;

  for (genvar i = 0; i < 32; i++) begin : g_dq_pin
    (* keep *)
    always_ff @(posedge clk or negedge power_rst_n) begin
      if (!power_rst_n) dq_pad_tristate[i] <= 1'b1;
      else              dq_pad_tristate[i] <= !dq_enable_q;
    end
  end

  io_tristate #(.WIDTH(32)) u_data_pins (
    .out_data (dq_pad_out),
    .tristate (dq_pad_tristate),
    .in_data  (dq_from_pad),
    .pad      (sdram_dq)
  );

  // capture read data on the capture clock
  logic [31:0] capture_rise;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] capture_fall;
  /* verilator lint_on UNUSEDSIGNAL */

  io_ddr_in #(.WIDTH(32)) u_data_capture (
    .clk       (capture_clk),
    .pad       (dq_from_pad),
    .rise_data (capture_rise),
    .fall_data (capture_fall)
  );

  // Move the word to the memory clock. A capture edge in the first half of
  // the cycle leaves at least half a cycle to the next memory edge. A later
  // one goes through a falling-edge stage first, so that neither transfer is
  // shorter than half a cycle and no capture edge meets a memory edge.
  if (CAPTURE_PHASE > 180) begin : g_late_capture
    logic [31:0] capture_half;

    always_ff @(negedge capture_clk) capture_half <= capture_rise;

    always_ff @(posedge clk) read_word <= capture_half;
  end else begin : g_early_capture
    always_ff @(posedge clk) read_word <= capture_rise;
  end

endmodule
