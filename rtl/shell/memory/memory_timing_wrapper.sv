// Timing wrapper for the memory subsystem

module memory_timing_wrapper (
  input  logic        core_clk,
  input  logic        mem_clk,
  input  logic        mem_capture_clk,
  input  logic        power_rst_n,
  input  logic        core_rst_n,
  input  logic        mem_rst_n,
  input  logic        stimulus_in,
  output logic        response_out,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // The arbiter ports and the register bus have no pins here. Their inputs
  // come from a shift register and their outputs are folded into one bit,
  // so every port path starts and ends at a flop as it will in the shell.
  localparam int PORT_INPUTS = 1 + 1 + 25 + 10 + 1;
  localparam int INPUTS      = 4 * PORT_INPUTS + 64 + 3 * 32 + 1 + 1 + 1 + 4 + 32;

  logic [INPUTS-1:0] stimulus;

  always_ff @(posedge core_clk) stimulus <= {stimulus[INPUTS-2:0], stimulus_in};

  // unpack the stimulus
  logic        cmd_valid   [4];
  logic        cmd_write   [4];
  logic [24:0] cmd_address [4];
  logic [9:0]  cmd_length  [4];
  logic        write_valid [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      {cmd_valid[p], cmd_write[p], cmd_address[p], cmd_length[p], write_valid[p]} =
        stimulus[p * PORT_INPUTS +: PORT_INPUTS];
    end
  end

  localparam int DATA_BASE = 4 * PORT_INPUTS;
  localparam int APB_BASE  = DATA_BASE + 64 + 3 * 32;

  logic        cmd_ready   [4];
  logic        write_ready [4];
  logic        read_valid  [4];
  logic [31:0] read_data   [4];
  logic        read_error  [4];
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        memory_fault;
  logic        memory_online;

  // board setting of the read capture
  memory_subsystem #(
    .CAPTURE_PHASE   (34),
    .CAPTURE_LATENCY (4)
  ) u_memory (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .mem_clk              (mem_clk),
    .mem_rst_n            (mem_rst_n),
    .mem_capture_clk      (mem_capture_clk),
    .power_rst_n          (power_rst_n),
    .payload_cmd_valid    (cmd_valid[0]),
    .payload_cmd_ready    (cmd_ready[0]),
    .payload_cmd_write    (cmd_write[0]),
    .payload_cmd_address  (cmd_address[0]),
    .payload_cmd_length   (cmd_length[0]),
    .payload_write_valid  (write_valid[0]),
    .payload_write_ready  (write_ready[0]),
    .payload_write_data   (stimulus[DATA_BASE +: 64]),
    .payload_read_valid   (read_valid[0]),
    .payload_read_data    (read_data[0]),
    .payload_read_error   (read_error[0]),
    .ring_cmd_valid       (cmd_valid[1]),
    .ring_cmd_ready       (cmd_ready[1]),
    .ring_cmd_write       (cmd_write[1]),
    .ring_cmd_address     (cmd_address[1]),
    .ring_cmd_length      (cmd_length[1]),
    .ring_write_valid     (write_valid[1]),
    .ring_write_ready     (write_ready[1]),
    .ring_write_data      (stimulus[DATA_BASE + 64 +: 32]),
    .ring_read_valid      (read_valid[1]),
    .ring_read_data       (read_data[1]),
    .ring_read_error      (read_error[1]),
    .emulator_cmd_valid   (cmd_valid[2]),
    .emulator_cmd_ready   (cmd_ready[2]),
    .emulator_cmd_write   (cmd_write[2]),
    .emulator_cmd_address (cmd_address[2]),
    .emulator_cmd_length  (cmd_length[2]),
    .emulator_write_valid (write_valid[2]),
    .emulator_write_ready (write_ready[2]),
    .emulator_write_data  (stimulus[DATA_BASE + 96 +: 32]),
    .emulator_read_valid  (read_valid[2]),
    .emulator_read_data   (read_data[2]),
    .emulator_read_error  (read_error[2]),
    .host_cmd_valid       (cmd_valid[3]),
    .host_cmd_ready       (cmd_ready[3]),
    .host_cmd_write       (cmd_write[3]),
    .host_cmd_address     (cmd_address[3]),
    .host_cmd_length      (cmd_length[3]),
    .host_write_valid     (write_valid[3]),
    .host_write_ready     (write_ready[3]),
    .host_write_data      (stimulus[DATA_BASE + 128 +: 32]),
    .host_read_valid      (read_valid[3]),
    .host_read_data       (read_data[3]),
    .host_read_error      (read_error[3]),
    .apb_psel             (stimulus[APB_BASE]),
    .apb_penable          (stimulus[APB_BASE + 1]),
    .apb_pwrite           (stimulus[APB_BASE + 2]),
    .apb_paddr            (stimulus[APB_BASE + 3 +: 4]),
    .apb_pwdata           (stimulus[APB_BASE + 7 +: 32]),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .memory_fault         (memory_fault),
    .memory_online        (memory_online),
    .sdram_clk            (sdram_clk),
    .sdram_cke            (sdram_cke),
    .sdram_cs_n           (sdram_cs_n),
    .sdram_ras_n          (sdram_ras_n),
    .sdram_cas_n          (sdram_cas_n),
    .sdram_we_n           (sdram_we_n),
    .sdram_ba             (sdram_ba),
    .sdram_a              (sdram_a),
    .sdram_dqm            (sdram_dqm),
    .sdram_dq             (sdram_dq)
  );

  // register the outputs, then fold them
  logic [31:0] read_data_q [4];
  logic [19:0] flags_q;
  logic [31:0] apb_prdata_q;
  logic [31:0] folded;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) read_data_q[p] <= read_data[p];
    flags_q      <= {cmd_ready[0], cmd_ready[1], cmd_ready[2], cmd_ready[3],
                     write_ready[0], write_ready[1], write_ready[2], write_ready[3],
                     read_valid[0], read_valid[1], read_valid[2], read_valid[3],
                     read_error[0], read_error[1], read_error[2], read_error[3],
                     apb_pready, apb_pslverr, memory_fault, memory_online};
    apb_prdata_q <= apb_prdata;
    folded       <= read_data_q[0] ^ read_data_q[1] ^ read_data_q[2] ^ read_data_q[3] ^
                    apb_prdata_q ^ 32'(flags_q);
    response_out <= ^folded;
  end

endmodule
