// Block soak top

module soak_top
  import rbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [15:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  input  logic              segment_valid         [PORTS],
  output logic              segment_ready         [PORTS],
  input  logic              segment_sync          [PORTS],
  input  logic [11:0]       segment_connection    [PORTS],
  input  logic [15:0]       segment_message       [PORTS],
  input  logic [15:0]       segment_index         [PORTS],
  input  logic [15:0]       segment_sequence      [PORTS],
  input  logic [10:0]       segment_length        [PORTS],
  input  logic              segment_first         [PORTS],
  input  logic              segment_last          [PORTS],

  output logic              response_valid        [PORTS],
  output logic [1:0]        response_code         [PORTS],
  output logic              response_completion_valid [PORTS],
  output logic [63:0]       response_completion   [PORTS],

  input  logic              completion_valid      [PORTS],
  output logic              completion_ready      [PORTS],
  input  logic [63:0]       completion            [PORTS],

  output logic              credit_valid          [PORTS],
  input  logic              credit_ready          [PORTS],
  output logic [11:0]       credit_connection     [PORTS],
  output logic [15:0]       credit_limit          [PORTS],

  input  logic              port_down             [PORTS],
  output logic              abort_done            [PORTS],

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

  output logic [16:0]       cq_producer           [COMPLETION_RINGS],
  output logic              cq_ready              [COMPLETION_RINGS],
  output logic [4:0]        cq_size_log2          [COMPLETION_RINGS],
  input  logic              cq_consumer_write     [2],
  input  logic [16:0]       cq_consumer           [2],
  input  logic              rr_producer_write     [2],
  input  logic [15:0]       rr_producer           [2],
  output logic [4:0]        rr_size_log2          [RETURN_RINGS],
  output logic              rr_enable             [RETURN_RINGS],

  output logic              block_ready,
  output logic [15:0]       rr_consumer           [RETURN_RINGS],
  output logic              reject_valid,
  output logic [1:0]        reject_reason,
  output logic [31:0]       reject_handle,
  output logic              refused_valid,
  output logic [11:0]       refused_connection,
  output logic [14:0]       refused_window,

  output logic              tap_block_ready,
  output logic              tap_segment_issue     [ENGINES][PORTS],
  output logic              tap_return_issue      [ENGINES],
  output logic [11:0]       tap_return_connection [ENGINES],
  output logic              tap_register_issue    [ENGINES],
  output logic              tap_register_write,
  output logic              tap_register_clear,
  output logic [11:0]       tap_register_connection,
  output logic [18:0]       tap_register_config,
  output logic              tap_register_done     [ENGINES],
  output logic              tap_register_refused  [ENGINES],
  output logic              tap_bank_return       [BANKS],
  output logic [31:0]       tap_bank_return_handle [BANKS],
  output logic              tap_bank_claim        [BANKS],
  output logic [11:0]       tap_bank_claim_index  [BANKS],
  output logic [11:0]       tap_bank_claim_connection [BANKS],
  output logic              tap_prefetch          [ENGINES],
  output logic [31:0]       tap_prefetch_handle   [ENGINES],
  output logic              tap_append            [BANKS],
  output logic [2:0]        tap_bank_events       [BANKS],
  output logic              tap_bank_credit       [BANKS],
  output logic [11:0]       tap_bank_credit_connection [BANKS],
  output logic [12:0]       tap_free_count        [BANKS],
  output logic [12:0]       tap_inflight_count    [BANKS],
  output logic              tap_bank_ready        [BANKS],
  output logic              tap_walk_step         [ENGINES],
  output logic [9:0]        tap_walk_address      [ENGINES]
);

  segment_t          segment_packed    [PORTS];
  segment_response_t response_packed   [PORTS];
  completion_t       completion_packed [PORTS];

  // flatten the port structures for the driver
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      segment_packed[p].kind            = segment_sync[p] ? SEG_SYNC : SEG_DATA;
      segment_packed[p].connection      = segment_connection[p];
      segment_packed[p].message         = segment_message[p];
      segment_packed[p].index           = segment_index[p];
      segment_packed[p].sequence_number = segment_sequence[p];
      segment_packed[p].length          = segment_length[p];
      segment_packed[p].first           = segment_first[p];
      segment_packed[p].last            = segment_last[p];

      response_code[p]             = response_packed[p].code;
      response_completion_valid[p] = response_packed[p].completion_valid;
      response_completion[p]       = response_packed[p].completion;

      completion_packed[p] = completion_t'(completion[p]);
    end
  end

  rbm u_rbm (
    .test_mode  (1'b0),
    .segment    (segment_packed),
    .response   (response_packed),
    .completion (completion_packed),
`ifdef SOAK_BLOCK_EVENTS
    .ready      (block_ready),
`endif
    .*
  );

`ifndef SOAK_BLOCK_EVENTS
  // a block without event outputs leaves these low, and the driver checks them not
  assign block_ready        = 1'b0;
  assign reject_valid       = 1'b0;
  assign reject_reason      = '0;
  assign reject_handle      = '0;
  assign refused_valid      = 1'b0;
  assign refused_connection = '0;
  assign refused_window     = '0;
  always_comb for (int r = 0; r < RETURN_RINGS; r++) rr_consumer[r] = '0;
`endif

  // Taps

  // The handshakes inside the block that fix the order of the reference
  // model's events are read here. Nothing drives the block but its ports.
  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      for (int p = 0; p < PORTS; p++)
        tap_segment_issue[k][p] = u_rbm.engine_segment_valid[k][p] && u_rbm.engine_segment_ready[k][p];
      tap_return_issue[k]      = u_rbm.engine_return_valid[k] && u_rbm.engine_return_ready[k];
      tap_return_connection[k] = u_rbm.engine_return_connection[k];
      tap_register_issue[k]    = u_rbm.register_valid[k] && u_rbm.register_ready[k];
      tap_register_done[k]     = u_rbm.register_done[k];
      tap_prefetch[k]          = u_rbm.prefetch_valid[k] && u_rbm.prefetch_ready[k];
      tap_prefetch_handle[k]   = u_rbm.prefetch_handle[k];
      tap_register_refused[k]  = u_rbm.register_refused[k];
    end
    tap_block_ready         = u_rbm.block_ready;
    tap_register_write      = u_rbm.register_write;
    tap_register_clear      = u_rbm.register_clear;
    tap_register_connection = u_rbm.register_connection;
    tap_register_config     = u_rbm.register_config;

    for (int b = 0; b < BANKS; b++) begin
      tap_bank_return[b]            = u_rbm.bank_return_valid[b] && u_rbm.bank_return_ready[b];
      tap_bank_return_handle[b]     = u_rbm.bank_return_handle[b];
      tap_bank_claim[b]             = u_rbm.bank_claim_valid[b] && u_rbm.bank_claim_ready[b];
      tap_bank_claim_index[b]       = u_rbm.bank_claim_index[b];
      tap_bank_claim_connection[b]  = u_rbm.bank_claim_connection[b];
      tap_append[b]                 = u_rbm.append_valid[b];
      tap_bank_events[b]            = u_rbm.bank_events[b];
      tap_bank_credit[b]            = u_rbm.bank_credit_valid[b] && u_rbm.bank_credit_ready[b];
      tap_bank_credit_connection[b] = u_rbm.bank_credit_connection[b];
      tap_free_count[b]             = u_rbm.free_count[b];
      tap_inflight_count[b]         = u_rbm.inflight_count[b];
      tap_bank_ready[b]             = u_rbm.bank_ready[b];
    end
  end

  // A step of the high-water clear enters the engine pipeline like any other
  // operation, so its issue is read in the same cycle order.
  for (genvar k = 0; k < ENGINES; k++) begin : g_walk
    assign tap_walk_step[k]    = u_rbm.g_engine[k].u_engine.walk_grant;
    assign tap_walk_address[k] = u_rbm.g_engine[k].u_engine.walk_address;
  end

endmodule
