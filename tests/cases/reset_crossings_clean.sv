// Reset crossings of the valid case, mended

module reset_crossings_clean (
  input  logic       core_clk,
  input  logic       usb_clk,
  input  logic       core_rst_n,
  input  logic       usb_rst_n,
  input  logic       push,
  input  logic       ready,
  input  logic [3:0] count_in,
  input  logic       hold,
  output logic       drive,
  output logic       strobe,
  output logic [3:0] count_out
);

  logic       core_side_rst_n;
  logic       read_side_rst_n;
  logic       push_synced;
  logic       read_valid;
  logic [3:0] count;
  logic [3:0] count_synced;
  logic       hold_n;
  logic       part_rst_n;
  logic       part_valid;

  reset_sync u_core_reset (.clk(core_clk), .async_rst_n(core_rst_n), .sync_rst_n(core_side_rst_n));
  reset_sync u_read_reset (.clk(usb_clk), .async_rst_n(core_side_rst_n & usb_rst_n),
                           .sync_rst_n(read_side_rst_n));

  cell_sync u_push_sync (.clk(usb_clk), .rst_n(read_side_rst_n), .d(push), .q(push_synced));

  always_ff @(posedge usb_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n)  read_valid <= 1'b0;
    else if (push_synced)  read_valid <= 1'b1;
    else if (ready)        read_valid <= 1'b0;
  end

  // reset the state machine with the valid that it reads
  always_ff @(posedge usb_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      drive  <= 1'b0;
      strobe <= 1'b0;
    end else begin
      drive  <= read_valid || (drive && !ready) || part_valid;
      strobe <= read_valid && !strobe;
    end
  end

  // hold part of the usb side in reset from a register on its own clock
  always_ff @(posedge usb_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) hold_n <= 1'b0;
    else                  hold_n <= !hold;
  end

  reset_sync u_part_reset (.clk(usb_clk), .async_rst_n(read_side_rst_n & hold_n),
                           .sync_rst_n(part_rst_n));

  always_ff @(posedge usb_clk or negedge part_rst_n) begin
    if (!part_rst_n) part_valid <= 1'b0;
    else             part_valid <= ready;
  end

  // cross a Gray count from core to usb through a synchronizer
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) count <= '0;
    else                  count <= count_in ^ (count_in >> 1);
  end

  cell_sync #(.WIDTH(4)) u_count_sync (.clk(usb_clk), .rst_n(read_side_rst_n), .d(count),
                                       .q(count_synced));

  always_ff @(posedge usb_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) count_out <= '0;
    else                  count_out <= count_synced;
  end

endmodule
