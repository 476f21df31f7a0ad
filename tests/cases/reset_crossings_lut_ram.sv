// Reset crossing through a LUT RAM read

module reset_crossings_lut_ram (
  input  logic       core_clk,
  input  logic       rx_clk,
  input  logic       core_rst_n,
  input  logic       rx_rst_n,
  input  logic       write,
  input  logic [3:0] write_address,
  input  logic [3:0] write_data,
  input  logic       step,
  output logic [3:0] word
);

  logic       core_side_rst_n;
  logic       read_side_rst_n;
  logic [3:0] read_address;
  logic [3:0] table_memory [16];

  reset_sync u_core_reset (.clk(core_clk), .async_rst_n(core_rst_n), .sync_rst_n(core_side_rst_n));
  reset_sync u_read_reset (.clk(core_clk), .async_rst_n(core_rst_n & rx_rst_n),
                           .sync_rst_n(read_side_rst_n));

  always_ff @(posedge core_clk) begin
    if (write) table_memory[write_address] <= write_data;
  end

  // read address on the shared reset, word on the core reset alone
  always_ff @(posedge core_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) read_address <= '0;
    else if (step)        read_address <= read_address + 1'b1;
  end

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) word <= '0;
    else                  word <= table_memory[read_address];
  end

endmodule
