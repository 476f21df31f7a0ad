// Reset crossing into a data register and a strobe

module reset_crossings_waived (
  input  logic       core_clk,
  input  logic       usb_clk,
  input  logic       core_rst_n,
  input  logic       usb_rst_n,
  input  logic       push,
  input  logic       ready,
  input  logic [3:0] data,
  output logic [3:0] held,
  output logic       strobe
);

  logic core_side_rst_n;
  logic usb_side_rst_n;
  logic read_side_rst_n;
  logic push_synced;
  logic read_valid;

  // reset the read side from either reset
  reset_sync u_core_reset (.clk(core_clk), .async_rst_n(core_rst_n), .sync_rst_n(core_side_rst_n));
  reset_sync u_usb_reset (.clk(usb_clk), .async_rst_n(usb_rst_n), .sync_rst_n(usb_side_rst_n));
  reset_sync u_read_reset (.clk(usb_clk), .async_rst_n(core_side_rst_n & usb_rst_n),
                           .sync_rst_n(read_side_rst_n));

  cell_sync u_push_sync (.clk(usb_clk), .rst_n(read_side_rst_n), .d(push), .q(push_synced));

  always_ff @(posedge usb_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n)  read_valid <= 1'b0;
    else if (push_synced)  read_valid <= 1'b1;
    else if (ready)        read_valid <= 1'b0;
  end

  // data register without reset
  always_ff @(posedge usb_clk) begin
    if (read_valid) held <= data;
  end

  // strobe on the usb reset alone
  always_ff @(posedge usb_clk or negedge usb_side_rst_n) begin
    if (!usb_side_rst_n) strobe <= 1'b0;
    else                 strobe <= read_valid && !strobe;
  end

endmodule
