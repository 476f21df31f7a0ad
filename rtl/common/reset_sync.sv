// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,

  // Reset request from another clock, which asserts the reset just after a
  // clock edge rather than at once. It passes the same chain, so it asserts
  // and releases the reset STAGES edges after it rises and falls.
  input  logic clocked_request = 1'b0,

  output logic sync_rst_n
);

  // assert at once, release on the clock
  cell_sync #(
    .WIDTH  (1),
    .STAGES (STAGES)
  ) u_sync (
    .clk   (clk),
    .rst_n (async_rst_n),
    .d     (!clocked_request),
    .q     (sync_rst_n)
  );

endmodule
