// Receive buffer manager

module rbm
  import rbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [15:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  input  logic              segment_valid      [PORTS],
  output logic              segment_ready      [PORTS],
  input  segment_t          segment            [PORTS],
  output logic              response_valid     [PORTS],
  output segment_response_t response           [PORTS],

  input  logic              completion_valid   [PORTS],
  output logic              completion_ready   [PORTS],
  input  completion_t       completion         [PORTS],

  output logic              credit_valid       [PORTS],
  input  logic              credit_ready       [PORTS],
  output logic [11:0]       credit_connection  [PORTS],
  output logic [15:0]       credit_limit       [PORTS],

  input  logic              port_down          [PORTS],
  output logic              abort_done         [PORTS],

  output logic              memory_cmd_valid,
  input  logic              memory_cmd_ready,
  output logic              memory_cmd_write,
  output logic [24:0]       memory_cmd_address,
  output logic [9:0]        memory_cmd_length,
  output logic              memory_write_valid,
  input  logic              memory_write_ready,
  output logic [31:0]       memory_write_data,
  input  logic              memory_read_valid,
  input  logic [31:0]       memory_read_data,
  input  logic              memory_read_error,

  output logic [16:0]       cq_producer        [COMPLETION_RINGS],
  output logic              cq_ready           [COMPLETION_RINGS],
  output logic [4:0]        cq_size_log2       [COMPLETION_RINGS],
  input  logic              cq_consumer_write  [2],
  input  logic [16:0]       cq_consumer        [2],
  input  logic              rr_producer_write  [2],
  input  logic [15:0]       rr_producer        [2],
  output logic [4:0]        rr_size_log2       [RETURN_RINGS],
  output logic              rr_enable          [RETURN_RINGS],
  output logic [15:0]       rr_consumer        [RETURN_RINGS],

  output logic              ready,
  output logic              reject_valid,
  output logic [1:0]        reject_reason,
  output logic [31:0]       reject_handle,
  output logic              refused_valid,
  output logic [11:0]       refused_connection,
  output logic [14:0]       refused_window
);

  // Engine signals

  logic               engine_segment_valid   [ENGINES][PORTS];
  logic               engine_segment_ready   [ENGINES][PORTS];
  logic               engine_response_valid  [ENGINES][PORTS];
  segment_response_t  engine_response        [ENGINES][PORTS];
  logic               engine_credit_valid    [ENGINES][PORTS];
  logic               engine_credit_ready    [ENGINES][PORTS];
  logic [11:0]        engine_credit_connection [ENGINES][PORTS];
  logic [15:0]        engine_credit_limit    [ENGINES][PORTS];
  logic               engine_scan_done       [ENGINES][PORTS];

  logic               prefetch_valid         [ENGINES];
  logic               prefetch_ready         [ENGINES];
  handle_t            prefetch_handle        [ENGINES];
  logic [3:0]         prefetch_level         [ENGINES];
  logic               claim_valid            [ENGINES];
  logic               claim_ready            [ENGINES];
  logic [14:0]        claim_id               [ENGINES];
  logic [11:0]        claim_connection       [ENGINES];
  logic               credit_return_valid    [ENGINES];
  logic               credit_return_ready    [ENGINES];
  logic [11:0]        credit_return_connection [ENGINES];
  logic               engine_return_valid    [ENGINES];
  logic               engine_return_ready    [ENGINES];
  logic [11:0]        engine_return_connection [ENGINES];
  logic               abort_valid            [ENGINES];
  logic               abort_ready            [ENGINES];
  completion_t        abort                  [ENGINES];
  logic               register_valid         [ENGINES];
  logic               register_ready         [ENGINES];
  logic               register_write;
  logic               register_clear;
  logic [11:0]        register_connection;
  connection_config_t register_config;
  logic               register_done          [ENGINES];
  connection_record_t register_record        [ENGINES];
  logic               register_refused       [ENGINES];
  logic               clear_start;
  logic               clear_busy             [ENGINES];
  logic [16:0]        window_sum;
  logic signed [16:0] window_delta           [ENGINES];
  engine_events_t     engine_events          [ENGINES];
  logic               engine_ready           [ENGINES];
  logic               engine_port_down       [PORTS];
  logic               sweep_tick;

  // Bank signals

  logic               bank_return_valid      [BANKS];
  logic               bank_return_ready      [BANKS];
  handle_t            bank_return_handle     [BANKS];
  logic               bank_claim_valid       [BANKS];
  logic               bank_claim_ready       [BANKS];
  logic [11:0]        bank_claim_index       [BANKS];
  logic [11:0]        bank_claim_connection  [BANKS];
  logic               offer_valid            [BANKS];
  logic               offer_ready            [BANKS];
  handle_t            offer_handle           [BANKS];
  logic               append_valid           [BANKS];
  logic               bank_credit_valid      [BANKS];
  logic               bank_credit_ready      [BANKS];
  logic [11:0]        bank_credit_connection [BANKS];
  logic [12:0]        free_count             [BANKS];
  logic [12:0]        inflight_count         [BANKS];
  bank_events_t       bank_events            [BANKS];
  logic               bank_ready             [BANKS];

  // Block ready

  logic block_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
    end else begin
      logic all_ready;
      all_ready = 1'b1;
      for (int k = 0; k < ENGINES; k++) all_ready &= engine_ready[k];
      for (int b = 0; b < BANKS; b++) all_ready &= bank_ready[b];
      block_ready <= all_ready;
    end
  end

  assign ready = block_ready;

  // Segment dispatch

  // Each port waits for its response before the next request, so one
  // register per port is enough and isolates the engines from the ports.
  logic     request_valid [PORTS];
  segment_t request       [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      segment_ready[p] = block_ready && !request_valid[p];
      for (int k = 0; k < ENGINES; k++)
        engine_segment_valid[k][p] = request_valid[p] && request[p].connection[1:0] == 2'(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        request_valid[p] <= 1'b0;
        request[p]       <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (segment_valid[p] && segment_ready[p]) begin
          request_valid[p] <= 1'b1;
          request[p]       <= segment[p];
        end else if (engine_segment_ready[request[p].connection[1:0]][p]) begin
          request_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Response merge

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        response_valid[p] <= 1'b0;
        response[p]       <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        response_valid[p] <= 1'b0;
        for (int k = 0; k < ENGINES; k++) begin
          if (engine_response_valid[k][p]) begin
            response_valid[p] <= 1'b1;
            response[p]       <= engine_response[k][p];
          end
        end
      end
    end
  end

  // Credit update merge

  logic [1:0] credit_last [PORTS];
  logic [1:0] credit_pick [PORTS];
  logic       credit_any  [PORTS];
  logic [1:0] credit_updates;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      credit_pick[p] = '0;
      credit_any[p]  = 1'b0;
      for (int offset = ENGINES; offset >= 1; offset--) begin
        logic [1:0] k;
        k = 2'(int'(credit_last[p]) + offset);
        if (engine_credit_valid[k][p]) begin
          credit_pick[p] = k;
          credit_any[p]  = 1'b1;
        end
      end
      for (int k = 0; k < ENGINES; k++)
        engine_credit_ready[k][p] = !credit_valid[p] && credit_any[p] && credit_pick[p] == 2'(k);
      credit_updates[p] = credit_valid[p] && credit_ready[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        credit_valid[p]      <= 1'b0;
        credit_connection[p] <= '0;
        credit_limit[p]      <= '0;
        credit_last[p]       <= 2'(ENGINES - 1);
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (credit_valid[p]) begin
          if (credit_ready[p]) credit_valid[p] <= 1'b0;
        end else if (credit_any[p]) begin
          credit_valid[p]      <= 1'b1;
          credit_connection[p] <= engine_credit_connection[credit_pick[p]][p];
          credit_limit[p]      <= engine_credit_limit[credit_pick[p]][p];
          credit_last[p]       <= credit_pick[p];
        end
      end
    end
  end

  // Sweep tick

  logic        sweep_enable;
  logic [31:0] sweep_interval;
  logic [31:0] sweep_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_tick  <= 1'b0;
    end else begin
      sweep_tick <= sweep_enable && sweep_count == '0;
      if (!sweep_enable || sweep_count == '0)
        sweep_count <= sweep_interval == '0 ? '0 : sweep_interval - 1'b1;
      else
        sweep_count <= sweep_count - 1'b1;
    end
  end

  // Port down

  // The engines see port_down only once the completion writer holds no
  // descriptor of that port, so the port's own completions reach the ring
  // ahead of its port-down aborts.
  logic writer_port_busy [PORTS];
  logic drain_request    [PORTS];
  logic drain_done       [PORTS];
  logic scan_busy        [PORTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        engine_port_down[p] <= 1'b0;
        drain_request[p]    <= 1'b0;
      end
    end else begin
      logic abort_pending;
      abort_pending = 1'b0;
      for (int k = 0; k < ENGINES; k++) abort_pending |= abort_valid[k];

      for (int p = 0; p < PORTS; p++) begin
        logic scans_done;
        scans_done = 1'b1;
        for (int k = 0; k < ENGINES; k++) scans_done &= engine_scan_done[k][p];

        if (!port_down[p])                 engine_port_down[p] <= 1'b0;
        else if (!writer_port_busy[p])     engine_port_down[p] <= 1'b1;

        // hold the request, so abort_done stays up while the other port scans
        drain_request[p] <= port_down[p] && engine_port_down[p] &&
                            (drain_request[p] || (scans_done && !abort_pending));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      abort_done[p] = drain_request[p] && drain_done[p];
      scan_busy[p]  = engine_port_down[p] && !abort_done[p];
    end
  end

  // Connection engines

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    conn_engine #(
      .INDEX (k)
    ) u_engine (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_mode           (test_mode),
      .segment_valid       (engine_segment_valid[k]),
      .segment_ready       (engine_segment_ready[k]),
      .segment             (request),
      .response_valid      (engine_response_valid[k]),
      .response            (engine_response[k]),
      .prefetch_valid      (prefetch_valid[k]),
      .prefetch_ready      (prefetch_ready[k]),
      .prefetch_handle     (prefetch_handle[k]),
      .prefetch_level      (prefetch_level[k]),
      .claim_valid         (claim_valid[k]),
      .claim_ready         (claim_ready[k]),
      .claim_id            (claim_id[k]),
      .claim_connection    (claim_connection[k]),
      .return_valid        (engine_return_valid[k]),
      .return_ready        (engine_return_ready[k]),
      .return_connection   (engine_return_connection[k]),
      .credit_valid        (engine_credit_valid[k]),
      .credit_ready        (engine_credit_ready[k]),
      .credit_connection   (engine_credit_connection[k]),
      .credit_limit        (engine_credit_limit[k]),
      .port_down           (engine_port_down),
      .scan_done           (engine_scan_done[k]),
      .abort_valid         (abort_valid[k]),
      .abort_ready         (abort_ready[k]),
      .abort               (abort[k]),
      .register_valid      (register_valid[k]),
      .register_ready      (register_ready[k]),
      .register_write      (register_write),
      .register_clear      (register_clear),
      .register_connection (register_connection),
      .register_config     (register_config),
      .register_done       (register_done[k]),
      .register_record     (register_record[k]),
      .register_refused    (register_refused[k]),
      .clear_start         (clear_start),
      .clear_busy          (clear_busy[k]),
      .window_sum          (window_sum),
      .window_delta        (window_delta[k]),
      .sweep_tick          (sweep_tick),
      .events              (engine_events[k]),
      .ready               (engine_ready[k])
    );
  end

  // Credit-return skid buffers

  // Give the fabric a registered return_ready, because the engine's own
  // ready comes from its arbiter grant and would reach the credit queues.
  for (genvar k = 0; k < ENGINES; k++) begin : g_return_skid
    fc_queue #(.WIDTH(12), .DEPTH(2)) u_skid (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (1'b1),
      .push_valid (credit_return_valid[k]),
      .push_ready (credit_return_ready[k]),
      .push_data  (credit_return_connection[k]),
      .pop_valid  (engine_return_valid[k]),
      .pop_ready  (engine_return_ready[k]),
      .pop_data   (engine_return_connection[k]),
      /* verilator lint_off PINCONNECTEMPTY */
      .level      ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // Free-cache banks

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fc_bank #(
      .INDEX (b)
    ) u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .return_valid      (bank_return_valid[b]),
      .return_ready      (bank_return_ready[b]),
      .return_handle     (bank_return_handle[b]),
      .claim_valid       (bank_claim_valid[b]),
      .claim_ready       (bank_claim_ready[b]),
      .claim_index       (bank_claim_index[b]),
      .claim_connection  (bank_claim_connection[b]),
      .offer_valid       (offer_valid[b]),
      .offer_ready       (offer_ready[b]),
      .offer_handle      (offer_handle[b]),
      .append_valid      (append_valid[b]),
      .credit_valid      (bank_credit_valid[b]),
      .credit_ready      (bank_credit_ready[b]),
      .credit_connection (bank_credit_connection[b]),
      .free_count        (free_count[b]),
      .inflight_count    (inflight_count[b]),
      .events            (bank_events[b]),
      .ready             (bank_ready[b])
    );
  end

  // Allocator and bank networks

  bank_fabric u_fabric (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .prefetch_valid        (prefetch_valid),
    .prefetch_ready        (prefetch_ready),
    .prefetch_handle       (prefetch_handle),
    .prefetch_level        (prefetch_level),
    .claim_valid           (claim_valid),
    .claim_ready           (claim_ready),
    .claim_id              (claim_id),
    .claim_connection      (claim_connection),
    .return_valid          (credit_return_valid),
    .return_ready          (credit_return_ready),
    .return_connection     (credit_return_connection),
    .offer_valid           (offer_valid),
    .offer_ready           (offer_ready),
    .offer_handle          (offer_handle),
    .append_valid          (append_valid),
    .bank_claim_valid      (bank_claim_valid),
    .bank_claim_ready      (bank_claim_ready),
    .bank_claim_index      (bank_claim_index),
    .bank_claim_connection (bank_claim_connection),
    .credit_valid          (bank_credit_valid),
    .credit_ready          (bank_credit_ready),
    .credit_connection     (bank_credit_connection)
  );

  // Return reclaim

  logic        reclaim_cmd_valid;
  logic        reclaim_cmd_ready;
  logic [24:0] reclaim_cmd_address;
  logic [9:0]  reclaim_cmd_length;
  logic [15:0] rr_producer_index [RETURN_RINGS];

  reclaim u_reclaim (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_enable    (rr_enable),
    .ring_size_log2 (rr_size_log2),
    .ring_producer  (rr_producer_index),
    .ring_consumer  (rr_consumer),
    .cmd_valid      (reclaim_cmd_valid),
    .cmd_ready      (reclaim_cmd_ready),
    .cmd_address    (reclaim_cmd_address),
    .cmd_length     (reclaim_cmd_length),
    .read_valid     (memory_read_valid),
    .read_data      (memory_read_data),
    .read_error     (memory_read_error),
    .return_valid   (bank_return_valid),
    .return_ready   (bank_return_ready),
    .return_handle  (bank_return_handle),
    .return_events  (bank_events),
    .reject_valid   (reject_valid),
    .reject_reason  (reject_reason),
    .reject_handle  (reject_handle)
  );

  // Completion writer

  logic        writer_cmd_valid;
  logic        writer_cmd_ready;
  logic [24:0] writer_cmd_address;
  logic [9:0]  writer_cmd_length;
  logic        cq_enable         [COMPLETION_RINGS];
  logic [16:0] cq_consumer_index [COMPLETION_RINGS];
  logic        cq_full           [COMPLETION_RINGS];
  logic [3:0]  completions_written;
  logic        frame_lost;

  completion_writer u_completion (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_valid       (completion_valid),
    .port_ready       (completion_ready),
    .port_completion  (completion),
    .abort_valid      (abort_valid),
    .abort_ready      (abort_ready),
    .abort_completion (abort),
    .ring_enable      (cq_enable),
    .ring_size_log2   (cq_size_log2),
    .ring_consumer    (cq_consumer_index),
    .ring_producer    (cq_producer),
    .ring_ready       (cq_ready),
    .ring_full        (cq_full),
    .cmd_valid        (writer_cmd_valid),
    .cmd_ready        (writer_cmd_ready),
    .cmd_address      (writer_cmd_address),
    .cmd_length       (writer_cmd_length),
    .write_valid      (memory_write_valid),
    .write_ready      (memory_write_ready),
    .write_data       (memory_write_data),
    .port_busy        (writer_port_busy),
    .drain_request    (drain_request),
    .drain_done       (drain_done),
    .entries_written  (completions_written),
    .frame_lost       (frame_lost)
  );

  // Memory command arbiter

  // The owner is chosen a cycle ahead and kept until the command is taken,
  // so a command never changes while it is offered. Write data goes straight
  // from the completion writer, which starts it only after its command.
  logic command_owned;
  logic command_owner_writer;
  logic command_last_writer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_owned        <= 1'b0;
      command_owner_writer <= 1'b0;
      command_last_writer  <= 1'b0;
    end else if (command_owned) begin
      if (memory_cmd_ready) command_owned <= 1'b0;
    end else if (reclaim_cmd_valid || writer_cmd_valid) begin
      command_owned        <= 1'b1;
      command_owner_writer <= writer_cmd_valid && (!reclaim_cmd_valid || !command_last_writer);
      command_last_writer  <= writer_cmd_valid && (!reclaim_cmd_valid || !command_last_writer);
    end
  end

  assign memory_cmd_valid   = command_owned;
  assign memory_cmd_write   = command_owner_writer;
  assign memory_cmd_address = command_owner_writer ? writer_cmd_address : reclaim_cmd_address;
  assign memory_cmd_length  = command_owner_writer ? writer_cmd_length : reclaim_cmd_length;
  assign writer_cmd_ready   = command_owned && command_owner_writer && memory_cmd_ready;
  assign reclaim_cmd_ready  = command_owned && !command_owner_writer && memory_cmd_ready;

  // Register file

  register_file u_registers (
    .clk                 (clk),
    .rst_n               (rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .block_ready         (block_ready),
    .scan_busy           (scan_busy),
    .sweep_enable        (sweep_enable),
    .sweep_interval      (sweep_interval),
    .free_count          (free_count),
    .inflight_count      (inflight_count),
    .window_delta        (window_delta),
    .window_sum          (window_sum),
    .register_valid      (register_valid),
    .register_ready      (register_ready),
    .register_write      (register_write),
    .register_clear      (register_clear),
    .register_connection (register_connection),
    .register_config     (register_config),
    .register_done       (register_done),
    .register_record     (register_record),
    .register_refused    (register_refused),
    .clear_start         (clear_start),
    .clear_busy          (clear_busy),
    .refused_valid       (refused_valid),
    .refused_connection  (refused_connection),
    .refused_window      (refused_window),
    .engine_events       (engine_events),
    .bank_events         (bank_events),
    .reject_valid        (reject_valid),
    .reject_reason       (reject_reason),
    .frame_lost          (frame_lost),
    .completions_written (completions_written),
    .credit_updates      (credit_updates),
    .cq_enable           (cq_enable),
    .cq_size_log2        (cq_size_log2),
    .cq_consumer         (cq_consumer_index),
    .cq_producer         (cq_producer),
    .cq_ready            (cq_ready),
    .cq_full             (cq_full),
    .cq_consumer_write   (cq_consumer_write),
    .cq_consumer_data    (cq_consumer),
    .rr_enable           (rr_enable),
    .rr_size_log2        (rr_size_log2),
    .rr_producer         (rr_producer_index),
    .rr_consumer         (rr_consumer),
    .rr_producer_write   (rr_producer_write),
    .rr_producer_data    (rr_producer)
  );

endmodule
