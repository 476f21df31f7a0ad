// Handshake synchronizer

module cdc_handshake #(
  parameter int WIDTH = 32,

  // Take the other side's reset through a chain on this side's clock, so
  // that only this side's own reset clears it at once.
  parameter bit SOURCE_CLOCKED      = 1'b0,
  parameter bit DESTINATION_CLOCKED = 1'b0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_valid,
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_side_rst_n,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic             destination_valid,
  input  logic             destination_ready,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_side_rst_n
);

  // reset both sides together
  if (SOURCE_CLOCKED) begin : g_source_clocked
    logic destination_in_reset;

    cell_sync u_destination_reset_seen (
      .clk   (source_clk),
      .rst_n (source_rst_n),
      .d     (!destination_rst_n),
      .q     (destination_in_reset)
    );

    reset_sync #(.STAGES(3)) u_source_reset (
      .clk         (source_clk),
      .async_rst_n (source_rst_n & !destination_in_reset),
      .sync_rst_n  (source_side_rst_n)
    );
  end else begin : g_source_at_once
    logic both_rst_n;

    assign both_rst_n = source_rst_n & destination_rst_n;

    reset_sync u_source_reset (
      .clk         (source_clk),
      .async_rst_n (both_rst_n),
      .sync_rst_n  (source_side_rst_n)
    );
  end

  if (DESTINATION_CLOCKED) begin : g_destination_clocked
    logic source_in_reset;

    cell_sync u_source_reset_seen (
      .clk   (destination_clk),
      .rst_n (destination_rst_n),
      .d     (!source_rst_n),
      .q     (source_in_reset)
    );

    reset_sync #(.STAGES(3)) u_destination_reset (
      .clk         (destination_clk),
      .async_rst_n (destination_rst_n & !source_in_reset),
      .sync_rst_n  (destination_side_rst_n)
    );
  end else begin : g_destination_at_once
    logic both_rst_n;

    assign both_rst_n = source_rst_n & destination_rst_n;

    reset_sync u_destination_reset (
      .clk         (destination_clk),
      .async_rst_n (both_rst_n),
      .sync_rst_n  (destination_side_rst_n)
    );
  end

  // open the source once the destination has left reset
  logic destination_up;
  logic source_open;

  always_ff @(posedge destination_clk or negedge destination_side_rst_n) begin
    if (!destination_side_rst_n) destination_up <= 1'b0;
    else                         destination_up <= 1'b1;
  end

  cell_sync u_destination_up_sync (
    .clk   (source_clk),
    .rst_n (source_side_rst_n),
    .d     (destination_up),
    .q     (source_open)
  );

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] held_data;

  // source side
  assign source_ready = source_open && request == acknowledge_synced;

  always_ff @(posedge source_clk or negedge source_side_rst_n) begin
    if (!source_side_rst_n)                 request <= 1'b0;
    else if (source_valid && source_ready)  request <= ~request;
  end

  // The held bus has no reset, so that a source reset never changes it while
  // the destination may be taking it. It is loaded before the first request.
  always_ff @(posedge source_clk) begin
    if (source_valid && source_ready) held_data <= source_data;
  end

  // A clocked source gets a third flop here for the same reason as the
  // request chain below.
  cell_sync #(.STAGES(SOURCE_CLOCKED ? 3 : 2)) u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_side_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // destination side
  //
  // A clocked destination enters reset up to three edges after the source
  // reset clears the request, so its chain has a third flop to keep that
  // change from raising valid before then.
  cell_sync #(.STAGES(DESTINATION_CLOCKED ? 3 : 2)) u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_side_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign destination_valid = request_synced != acknowledge;

  // The held bus is read without a synchronizer. It settles two destination
  // cycles before valid rises and stays until the acknowledge returns, so
  // the path needs only a maximum-delay bound, not a single-cycle check.
  assign destination_data = held_data;

  always_ff @(posedge destination_clk or negedge destination_side_rst_n) begin
    if (!destination_side_rst_n)                    acknowledge <= 1'b0;
    else if (destination_valid && destination_ready) acknowledge <= ~acknowledge;
  end

endmodule
