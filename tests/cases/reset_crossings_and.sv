// Reset crossing through an AND of two resets

module reset_crossings_and (
  input  logic       core_clk,
  input  logic       mem_clk,
  input  logic       reset_n,
  input  logic       hold,
  input  logic [1:0] request,
  output logic [1:0] grant
);

  logic mem_hold_n;
  logic mem_rst_n;
  logic core_rst_n;
  logic link_rst_n;
  logic [1:0] pending;

  // hold the mem side in reset from a mem register
  always_ff @(posedge mem_clk or negedge reset_n) begin
    if (!reset_n) mem_hold_n <= 1'b0;
    else          mem_hold_n <= !hold;
  end

  reset_sync u_mem_reset (.clk(mem_clk), .async_rst_n(reset_n & mem_hold_n), .sync_rst_n(mem_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .async_rst_n(reset_n), .sync_rst_n(core_rst_n));

  // The link register takes the AND of the core and mem resets without a synchronizer.
  assign link_rst_n = core_rst_n & mem_rst_n;

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) pending <= '0;
    else             pending <= request;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) grant <= '0;
    else             grant <= pending & ~grant;
  end

endmodule
