// Block register file

module register_file
  import rbm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [15:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  input  logic               block_ready,
  input  logic               scan_busy            [PORTS],
  output logic               sweep_enable,
  output logic [31:0]        sweep_interval,

  input  logic [12:0]        free_count           [BANKS],
  input  logic [12:0]        inflight_count       [BANKS],

  input  logic signed [16:0] window_delta         [ENGINES],
  output logic [16:0]        window_sum,

  output logic               register_valid       [ENGINES],
  input  logic               register_ready       [ENGINES],
  output logic               register_write,
  output logic               register_clear,
  output logic [11:0]        register_connection,
  output connection_config_t register_config,
  input  logic               register_done        [ENGINES],
  input  connection_record_t register_record      [ENGINES],
  input  logic               register_refused     [ENGINES],
  output logic               clear_start,
  input  logic               clear_busy           [ENGINES],
  output logic               refused_valid,
  output logic [11:0]        refused_connection,
  output logic [14:0]        refused_window,

  input  engine_events_t     engine_events        [ENGINES],
  input  bank_events_t       bank_events          [BANKS],
  input  logic               reject_valid,
  input  logic [1:0]         reject_reason,
  input  logic               frame_lost,
  input  logic [3:0]         completions_written,
  input  logic [1:0]         credit_updates,

  output logic               cq_enable            [COMPLETION_RINGS],
  output logic [4:0]         cq_size_log2         [COMPLETION_RINGS],
  output logic [16:0]        cq_consumer          [COMPLETION_RINGS],
  input  logic [16:0]        cq_producer          [COMPLETION_RINGS],
  input  logic               cq_ready             [COMPLETION_RINGS],
  input  logic               cq_full              [COMPLETION_RINGS],
  input  logic               cq_consumer_write    [2],
  input  logic [16:0]        cq_consumer_data     [2],

  output logic               rr_enable            [RETURN_RINGS],
  output logic [4:0]         rr_size_log2         [RETURN_RINGS],
  output logic [15:0]        rr_producer          [RETURN_RINGS],
  input  logic [15:0]        rr_consumer          [RETURN_RINGS],
  input  logic               rr_producer_write    [2],
  input  logic [15:0]        rr_producer_data     [2]
);

  localparam logic [31:0] BLOCK_ID         = 32'h5242_4D01;
  localparam logic [31:0] SWEEP_DEFAULT    = 32'd48828;
  localparam int          COUNTERS         = 19;

  // counter numbers, in address order from 0x100
  localparam int RETURN_MALFORMED   = 0;
  localparam int RETURN_NOT_GRANTED = 1;
  localparam int RETURN_STALE       = 2;
  localparam int RETURN_ACCEPTED    = 3;
  localparam int SEG_LATE           = 4;
  localparam int SEG_OVERRUN        = 5;
  localparam int SEG_DISABLED       = 6;
  localparam int SEG_WRONG_PORT     = 7;
  localparam int SEG_ORPHAN         = 8;
  localparam int SEG_RETRY          = 9;
  localparam int SEG_GRANTED        = 10;
  localparam int SYNC_RECEIVED      = 11;
  localparam int GAPS               = 12;
  localparam int MESSAGES_ABORTED   = 13;
  localparam int PORT_ABORTS        = 14;
  localparam int WINDOW_REFUSED     = 15;
  localparam int FRAME_LOST         = 16;
  localparam int COMPLETIONS        = 17;
  localparam int CREDIT_UPDATES     = 18;

  // Event capture

  engine_events_t engine_seen [ENGINES];
  logic           accepted_seen [BANKS];
  logic           frame_lost_seen;
  logic [3:0]     completions_seen;
  logic [1:0]     credit_seen;

  // register every pulse first, because the engines and banks are far away
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) engine_seen[e] <= '0;
      for (int b = 0; b < BANKS; b++) accepted_seen[b] <= 1'b0;
      frame_lost_seen  <= 1'b0;
      completions_seen <= '0;
      credit_seen      <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) engine_seen[e] <= engine_events[e];
      for (int b = 0; b < BANKS; b++) accepted_seen[b] <= bank_events[b].accepted;
      frame_lost_seen  <= frame_lost;
      completions_seen <= completions_written;
      credit_seen      <= credit_updates;
    end
  end

  // Counters

  logic [3:0]  increment [COUNTERS];
  logic [31:0] counter   [COUNTERS];

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) increment[i] = '0;

    increment[WINDOW_REFUSED]   = 4'(refused_valid);
    increment[FRAME_LOST]       = 4'(frame_lost_seen);
    increment[COMPLETIONS]      = completions_seen;
    increment[CREDIT_UPDATES]   = 4'(credit_seen[0]) + 4'(credit_seen[1]);

    // count rejections from the block's own reject output, so the two agree
    increment[RETURN_MALFORMED]   = 4'(reject_valid && reject_reason == REJECT_MALFORMED);
    increment[RETURN_NOT_GRANTED] = 4'(reject_valid && reject_reason == REJECT_NOT_GRANTED);
    increment[RETURN_STALE]       = 4'(reject_valid && reject_reason == REJECT_STALE);

    for (int b = 0; b < BANKS; b++)
      increment[RETURN_ACCEPTED] += 4'(accepted_seen[b]);

    for (int e = 0; e < ENGINES; e++) begin
      increment[SEG_LATE]         += 4'(engine_seen[e].late);
      increment[SEG_OVERRUN]      += 4'(engine_seen[e].overrun);
      increment[SEG_DISABLED]     += 4'(engine_seen[e].disabled);
      increment[SEG_WRONG_PORT]   += 4'(engine_seen[e].wrong_port);
      increment[SEG_ORPHAN]       += 4'(engine_seen[e].orphan);
      increment[SEG_RETRY]        += 4'(engine_seen[e].retry);
      increment[SEG_GRANTED]      += 4'(engine_seen[e].granted);
      increment[SYNC_RECEIVED]    += 4'(engine_seen[e].sync);
      increment[GAPS]             += 4'(engine_seen[e].gap);
      increment[MESSAGES_ABORTED] += 4'(engine_seen[e].message_aborted);
      increment[PORT_ABORTS]      += 4'(engine_seen[e].port_abort);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) counter[i] <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) counter[i] <= counter[i] + 32'(increment[i]);
    end
  end

  // Buffer totals

  // The sums are pipelined, and every stage holds values of one cycle, so a
  // snapshot latches free and in-flight counts taken in the same cycle.
  logic [12:0] free_seen     [BANKS];
  logic [12:0] inflight_seen [BANKS];
  logic [15:0] free_sum;
  logic [15:0] inflight_sum;
  logic [15:0] free_total;
  logic [15:0] inflight_total;
  logic        snapshot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        free_seen[b]     <= '0;
        inflight_seen[b] <= '0;
      end
      free_sum     <= '0;
      inflight_sum <= '0;
    end else begin
      logic [15:0] free_add;
      logic [15:0] inflight_add;
      free_add     = '0;
      inflight_add = '0;
      for (int b = 0; b < BANKS; b++) begin
        free_seen[b]     <= free_count[b];
        inflight_seen[b] <= inflight_count[b];
        free_add         += 16'(free_seen[b]);
        inflight_add     += 16'(inflight_seen[b]);
      end
      free_sum     <= free_add;
      inflight_sum <= inflight_add;
    end
  end

  // Window sum

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= '0;
    end else begin
      logic [16:0] change;
      change = '0;
      for (int e = 0; e < ENGINES; e++) change += window_delta[e];
      window_sum <= window_sum + change;
    end
  end

  // APB decode

  logic        setup;
  logic        write_access;
  logic [11:0] offset;
  logic        mapped;
  logic [31:0] read_value;

  assign setup        = apb_psel && !apb_penable;
  assign write_access = apb_psel && apb_penable && apb_pwrite && !apb_pslverr;
  assign offset       = apb_paddr[11:0];
  assign apb_pready   = 1'b1;

  logic               control_sweep;
  logic [31:0]        interval;
  logic [11:0]        connection_index;
  connection_config_t connection_config;
  logic               command_busy;
  logic               command_pending;
  logic               command_write;
  logic               command_clear;
  logic               last_refused;
  logic               clearing;
  /* verilator lint_off UNUSEDSIGNAL */
  connection_record_t record;
  /* verilator lint_on UNUSEDSIGNAL */

  // A clear shows busy from the cycle after its write, before the engines
  // have taken the start pulse.
  always_comb begin
    clearing = clear_start;
    for (int e = 0; e < ENGINES; e++) clearing = clearing || clear_busy[e];
  end

  assign sweep_enable   = control_sweep;
  assign sweep_interval = interval;

  // completion ring k at 0x200 + 0x20 k, return ring r at 0x280 + 0x20 r
  logic [1:0] cq_index;
  logic [1:0] rr_index;

  assign cq_index = offset[6:5];
  assign rr_index = 2'((offset - 12'h280) >> 5);

  always_comb begin
    mapped     = 1'b1;
    read_value = '0;

    if (apb_paddr[15:12] != '0 || apb_paddr[1:0] != '0) begin
      mapped = 1'b0;
    end else if (offset >= 12'h100 && offset < 12'h100 + 12'(4 * COUNTERS)) begin
      read_value = counter[5'(offset[7:2])];
    end else if (offset >= 12'h200 && offset < 12'h280) begin
      case (offset[4:0])
        5'h00: read_value = {11'd0, cq_size_log2[cq_index], 15'd0, cq_enable[cq_index]};
        5'h04: read_value = {30'd0, cq_full[cq_index], cq_ready[cq_index]};
        5'h08: read_value = {15'd0, cq_producer[cq_index]};
        5'h0C: read_value = {15'd0, cq_consumer[cq_index]};
        default: mapped = 1'b0;
      endcase
    end else if (offset >= 12'h280 && offset < 12'h2E0) begin
      case (offset[4:0])
        5'h00: read_value = {11'd0, rr_size_log2[rr_index], 15'd0, rr_enable[rr_index]};
        5'h08: read_value = {16'd0, rr_producer[rr_index]};
        5'h0C: read_value = {16'd0, rr_consumer[rr_index]};
        default: mapped = 1'b0;
      endcase
    end else begin
      case (offset)
        12'h000: read_value = BLOCK_ID;
        12'h004: read_value = {26'd0, scan_busy[1], scan_busy[0], 2'd0, clearing, block_ready};
        12'h008: read_value = {31'd0, control_sweep};
        12'h00C: read_value = '0;
        12'h010: read_value = {16'd0, free_total};
        12'h014: read_value = {16'd0, inflight_total};
        12'h018: read_value = {15'd0, window_sum};
        12'h01C: read_value = interval;
        12'h020: read_value = '0;
        12'h040: read_value = {20'd0, connection_index};
        12'h044: read_value = {1'b0, connection_config.window, 12'd0,
                               connection_config.consumer, connection_config.port,
                               connection_config.enable};
        12'h048: read_value = {command_busy, 29'd0, last_refused, 1'b0};
        12'h04C: read_value = {record.limit, record.expected};
        12'h050: read_value = {1'b0, record.window, 1'b0, record.outstanding};
        12'h054: read_value = {4'd0, record.message, 10'd0, record.pending, record.open,
                               record.consumer, record.port, record.enable};
        12'h058: read_value = {20'd0, record.next_index};
        12'h05C: read_value = {17'd0, record.high_water};
        default: mapped = 1'b0;
      endcase
    end
  end

  // take read data and the error in the setup phase, so the access phase
  // completes without wait states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else if (setup) begin
      apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= !mapped;
    end
  end

  // Control registers

  assign snapshot = write_access && offset == 12'h00C;

  // start a high-water clear of every engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) clear_start <= 1'b0;
    else clear_start <= write_access && offset == 12'h020 && apb_pwdata[0] && !clearing;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_sweep     <= 1'b1;
      interval          <= SWEEP_DEFAULT;
      free_total        <= '0;
      inflight_total    <= '0;
      connection_index  <= '0;
      connection_config <= '0;
    end else begin
      if (snapshot) begin
        free_total     <= free_sum;
        inflight_total <= inflight_sum;
      end

      if (write_access) begin
        case (offset)
          12'h008: control_sweep    <= apb_pwdata[0];
          12'h01C: interval         <= apb_pwdata;
          12'h040: connection_index <= apb_pwdata[11:0];
          12'h044: connection_config <= '{enable:   apb_pwdata[0],
                                          port:     apb_pwdata[1],
                                          consumer: apb_pwdata[3:2],
                                          window:   apb_pwdata[30:16]};
          default: ;
        endcase
      end
    end
  end

  // Connection commands

  // One command is in flight at a time. A write of CONN_COMMAND while busy
  // is ignored. The connection and configuration are taken when the command
  // is written, so later writes of CONN_INDEX or CONN_CONFIG do not reach it.
  logic [11:0]        command_connection;
  connection_config_t command_config;
  logic [1:0]         command_engine;

  assign command_engine = command_connection[1:0];

  assign register_write      = command_write;
  assign register_clear      = command_clear;
  assign register_connection = command_connection;
  assign register_config     = command_config;
  assign refused_connection  = command_connection;
  assign refused_window      = command_config.window;

  // hold a command written during the rebuild until the banks are ready too
  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      register_valid[e] = command_pending && block_ready && command_engine == 2'(e);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_busy       <= 1'b0;
      command_pending    <= 1'b0;
      command_write      <= 1'b0;
      command_clear      <= 1'b0;
      command_connection <= '0;
      command_config     <= '0;
      last_refused       <= 1'b0;
      refused_valid      <= 1'b0;
      record             <= '0;
    end else begin
      refused_valid <= 1'b0;

      if (write_access && offset == 12'h048 && !command_busy &&
          apb_pwdata >= 32'd1 && apb_pwdata <= 32'd3) begin
        command_busy       <= 1'b1;
        command_pending    <= 1'b1;
        command_write      <= apb_pwdata == 32'd1;
        command_clear      <= apb_pwdata == 32'd3;
        command_connection <= connection_index;
        command_config     <= connection_config;
      end

      if (command_pending && register_ready[command_engine]) command_pending <= 1'b0;

      if (command_busy && !command_pending && register_done[command_engine]) begin
        command_busy <= 1'b0;
        record       <= register_record[command_engine];
        if (command_write) begin
          last_refused  <= register_refused[command_engine];
          refused_valid <= register_refused[command_engine];
        end
      end
    end
  end

  // Ring registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COMPLETION_RINGS; k++) begin
        cq_enable[k]    <= 1'b0;
        cq_size_log2[k] <= 5'd8;
        cq_consumer[k]  <= '0;
      end
      for (int r = 0; r < RETURN_RINGS; r++) begin
        rr_enable[r]    <= 1'b0;
        rr_size_log2[r] <= 5'd8;
        rr_producer[r]  <= '0;
      end
    end else begin
      for (int k = 0; k < COMPLETION_RINGS; k++) begin
        if (write_access && offset == 12'h200 + 12'(32 * k)) begin
          cq_enable[k] <= apb_pwdata[0];

          // clamp the size, and start the ring from index zero
          if (!cq_enable[k]) begin
            cq_size_log2[k] <= apb_pwdata[20:16] < 5'd8  ? 5'd8  :
                               apb_pwdata[20:16] > 5'd16 ? 5'd16 : apb_pwdata[20:16];
            if (apb_pwdata[0]) cq_consumer[k] <= '0;
          end
        end

        if (write_access && offset == 12'h20C + 12'(32 * k))
          cq_consumer[k] <= apb_pwdata[16:0];
        if (k < 2 && cq_consumer_write[k % 2])
          cq_consumer[k] <= cq_consumer_data[k % 2];
      end

      for (int r = 0; r < RETURN_RINGS; r++) begin
        if (write_access && offset == 12'h280 + 12'(32 * r)) begin
          rr_enable[r] <= apb_pwdata[0];

          if (!rr_enable[r]) begin
            rr_size_log2[r] <= apb_pwdata[20:16] < 5'd8  ? 5'd8  :
                               apb_pwdata[20:16] > 5'd15 ? 5'd15 : apb_pwdata[20:16];
            if (apb_pwdata[0]) rr_producer[r] <= '0;
          end
        end

        if (write_access && offset == 12'h288 + 12'(32 * r))
          rr_producer[r] <= apb_pwdata[15:0];
        if (r < 2 && rr_producer_write[r % 2])
          rr_producer[r] <= rr_producer_data[r % 2];
      end
    end
  end

endmodule
