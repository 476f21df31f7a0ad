// Pulse synchronizer

module cdc_pulse #(
  // take the source reset through a chain on the destination clock, so that
  // only the destination reset clears the destination side at once
  parameter bit DESTINATION_CLOCKED = 1'b0
) (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pulse,
  output logic source_side_rst_n,

  input  logic destination_clk,
  input  logic destination_rst_n,
  output logic destination_pulse,
  output logic destination_side_rst_n
);

  // reset both sides together so that a reset never makes a pulse
  logic both_rst_n;

  assign both_rst_n = source_rst_n & destination_rst_n;

  reset_sync u_source_reset (
    .clk         (source_clk),
    .async_rst_n (both_rst_n),
    .sync_rst_n  (source_side_rst_n)
  );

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
    reset_sync u_destination_reset (
      .clk         (destination_clk),
      .async_rst_n (both_rst_n),
      .sync_rst_n  (destination_side_rst_n)
    );
  end

  // toggle on every source pulse
  logic toggle;

  always_ff @(posedge source_clk or negedge source_side_rst_n) begin
    if (!source_side_rst_n) toggle <= 1'b0;
    else if (source_pulse)  toggle <= ~toggle;
  end

  // Pulses closer than three destination cycles merge into one, so the
  // source must space them at least that far apart.
  //
  // A clocked destination enters reset up to three edges after the source
  // reset clears the toggle, so its chain has a third flop to keep that
  // change from making a pulse before then.
  logic toggle_synced;
  logic toggle_previous;

  cell_sync #(.STAGES(DESTINATION_CLOCKED ? 3 : 2)) u_toggle_sync (
    .clk   (destination_clk),
    .rst_n (destination_side_rst_n),
    .d     (toggle),
    .q     (toggle_synced)
  );

  always_ff @(posedge destination_clk or negedge destination_side_rst_n) begin
    if (!destination_side_rst_n) toggle_previous <= 1'b0;
    else                         toggle_previous <= toggle_synced;
  end

  assign destination_pulse = toggle_synced ^ toggle_previous;

endmodule
