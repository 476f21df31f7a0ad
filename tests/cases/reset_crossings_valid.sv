// Reset crossing from a FIFO valid into a bus state machine

module reset_crossings_valid (
  input  logic core_clk,
  input  logic usb_clk,
  input  logic core_rst_n,
  input  logic usb_rst_n,
  input  logic push,
  input  logic ready,
  output logic drive,
  output logic strobe
);

  logic core_side_rst_n;
  logic usb_side_rst_n;
  logic read_side_rst_n;
  logic push_synced;
  logic read_valid;

  // reset the read side from either reset, like a dual-clock FIFO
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

  // bus state machine on the usb reset alone
  always_ff @(posedge usb_clk or negedge usb_side_rst_n) begin
    if (!usb_side_rst_n) begin
      drive  <= 1'b0;
      strobe <= 1'b0;
    end else begin
      drive  <= read_valid || (drive && !ready);
      strobe <= read_valid && !strobe;
    end
  end

endmodule
