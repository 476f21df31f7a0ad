// Dual-clock FIFO test top

module cdc_top (
  input  logic        write_clk,
  input  logic        write_rst_n [4],
  input  logic        write_valid [4],
  output logic        write_ready [4],
  input  logic [63:0] write_data [4],
  output logic [9:0]  write_level [4],

  input  logic        read_clk,
  input  logic        read_rst_n [4],
  output logic        read_valid [4],
  input  logic        read_ready [4],
  output logic [63:0] read_data [4],
  output logic [9:0]  read_level [4]
);

  // without and with the RAM output register, the latter also with the
  // registered ready and at the entry FIFO's depth
  localparam bit OUTPUT_REGISTERS [4] = '{1'b0, 1'b1, 1'b1, 1'b1};
  localparam bit REGISTERED_READIES [4] = '{1'b0, 1'b0, 1'b1, 1'b0};
  localparam int DEPTH_LOG2S [4] = '{4, 4, 4, 9};

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar i = 0; i < 4; i++) begin : g_fifo
    logic [DEPTH_LOG2S[i]:0] write_count;
    logic [DEPTH_LOG2S[i]:0] read_count;

    cdc_fifo #(
      .WIDTH              (64),
      .DEPTH_LOG2         (DEPTH_LOG2S[i]),
      .REGISTERED_READY   (REGISTERED_READIES[i]),
      .RAM_OUTPUT_REGISTER(OUTPUT_REGISTERS[i])
    ) u_fifo (
      .write_clk  (write_clk),
      .write_rst_n(write_rst_n[i]),
      .write_valid(write_valid[i]),
      .write_ready(write_ready[i]),
      .write_data (write_data[i]),
      .write_level(write_count),
      .write_side_rst_n(),
      .read_clk   (read_clk),
      .read_rst_n (read_rst_n[i]),
      .read_valid (read_valid[i]),
      .read_ready (read_ready[i]),
      .read_data  (read_data[i]),
      .read_level (read_count),
      .read_side_rst_n()
    );

    assign write_level[i] = 10'(write_count);
    assign read_level[i]  = 10'(read_count);
  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
