// SDRAM controller and arbiter

module memory_subsystem #(
  parameter int POWER_UP_CYCLES = 25000,

  // Read capture, in whole degrees of the mem clock as the PLL takes them.
  // The defaults suit the zero-delay I/O models of simulation. The board
  // needs 34 (the PLL rounds it to 33.75) with a latency of 4, because the
  // I/O and trace delays of the SDRAM budget put the middle of the read
  // data window 0.76 ns after a mem clock edge, one edge later than in
  // simulation.
  parameter int CAPTURE_PHASE   = 180,
  parameter int CAPTURE_LATENCY = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        mem_capture_clk,

  // reset button and PLL lock, which alone reset the SDRAM sequencer
  input  logic        power_rst_n,

  // port 0, payload from the two gigabit ports
  input  logic        payload_cmd_valid,
  output logic        payload_cmd_ready,
  input  logic        payload_cmd_write,
  input  logic [24:0] payload_cmd_address,
  input  logic [9:0]  payload_cmd_length,
  input  logic        payload_write_valid,
  output logic        payload_write_ready,
  input  logic [63:0] payload_write_data,
  output logic        payload_read_valid,
  output logic [31:0] payload_read_data,
  output logic        payload_read_error,

  // port 1, block rings
  input  logic        ring_cmd_valid,
  output logic        ring_cmd_ready,
  input  logic        ring_cmd_write,
  input  logic [24:0] ring_cmd_address,
  input  logic [9:0]  ring_cmd_length,
  input  logic        ring_write_valid,
  output logic        ring_write_ready,
  input  logic [31:0] ring_write_data,
  output logic        ring_read_valid,
  output logic [31:0] ring_read_data,
  output logic        ring_read_error,

  // port 2, consumer emulators
  input  logic        emulator_cmd_valid,
  output logic        emulator_cmd_ready,
  input  logic        emulator_cmd_write,
  input  logic [24:0] emulator_cmd_address,
  input  logic [9:0]  emulator_cmd_length,
  input  logic        emulator_write_valid,
  output logic        emulator_write_ready,
  input  logic [31:0] emulator_write_data,
  output logic        emulator_read_valid,
  output logic [31:0] emulator_read_data,
  output logic        emulator_read_error,

  // port 3, host bridge
  input  logic        host_cmd_valid,
  output logic        host_cmd_ready,
  input  logic        host_cmd_write,
  input  logic [24:0] host_cmd_address,
  input  logic [9:0]  host_cmd_length,
  input  logic        host_write_valid,
  output logic        host_write_ready,
  input  logic [31:0] host_write_data,
  output logic        host_read_valid,
  output logic [31:0] host_read_data,
  output logic        host_read_error,

  // registers at 0x1010
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        memory_fault,
  output logic        memory_online,

  // SDRAM pins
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

  // gather the ports
  logic        cmd_valid   [4];
  logic        cmd_ready   [4];
  logic        cmd_write   [4];
  logic [24:0] cmd_address [4];
  logic [9:0]  cmd_length  [4];
  logic        write_valid [4];
  logic        write_ready [4];
  logic [63:0] write_data  [4];
  logic        read_valid  [4];
  logic [31:0] read_data;
  logic        read_error;

  assign cmd_valid   = '{payload_cmd_valid, ring_cmd_valid, emulator_cmd_valid, host_cmd_valid};
  assign cmd_write   = '{payload_cmd_write, ring_cmd_write, emulator_cmd_write, host_cmd_write};
  assign cmd_address = '{payload_cmd_address, ring_cmd_address, emulator_cmd_address, host_cmd_address};
  assign cmd_length  = '{payload_cmd_length, ring_cmd_length, emulator_cmd_length, host_cmd_length};
  assign write_valid = '{payload_write_valid, ring_write_valid, emulator_write_valid, host_write_valid};
  assign write_data  = '{payload_write_data, {32'h0, ring_write_data},
                         {32'h0, emulator_write_data}, {32'h0, host_write_data}};

  assign payload_cmd_ready    = cmd_ready[0];
  assign ring_cmd_ready       = cmd_ready[1];
  assign emulator_cmd_ready   = cmd_ready[2];
  assign host_cmd_ready       = cmd_ready[3];
  assign payload_write_ready  = write_ready[0];
  assign ring_write_ready     = write_ready[1];
  assign emulator_write_ready = write_ready[2];
  assign host_write_ready     = write_ready[3];
  assign payload_read_valid   = read_valid[0];
  assign ring_read_valid      = read_valid[1];
  assign emulator_read_valid  = read_valid[2];
  assign host_read_valid      = read_valid[3];
  assign payload_read_data    = read_data;
  assign ring_read_data       = read_data;
  assign emulator_read_data   = read_data;
  assign host_read_data       = read_data;
  assign payload_read_error   = read_error;
  assign ring_read_error      = read_error;
  assign emulator_read_error  = read_error;
  assign host_read_error      = read_error;

  // see a memory reset from the core side, however short
  logic mem_reset_stretched_n;
  logic mem_reset_released;

  reset_sync u_mem_reset_seen (
    .clk         (core_clk),
    .async_rst_n (mem_rst_n),
    .sync_rst_n  (mem_reset_stretched_n)
  );

  cell_sync u_memory_online_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (mem_reset_stretched_n),
    .q     (mem_reset_released)
  );

  // The ports stay closed until the controller has initialized the SDRAM
  logic controller_ready_mem;
  logic controller_ready;

  cell_sync u_controller_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (controller_ready_mem),
    .q     (controller_ready)
  );

  assign memory_online = mem_reset_released && controller_ready;

  // core reset also drops the commands held by the controller
  logic link_rst_n;
  logic sequencer_rst_n;
  logic command_rst_n;

  reset_sync u_sequencer_reset (
    .clk         (mem_clk),
    .async_rst_n (power_rst_n),
    .sync_rst_n  (sequencer_rst_n)
  );

  reset_sync u_link_reset (
    .clk         (mem_clk),
    .async_rst_n (mem_rst_n & core_rst_n),
    .sync_rst_n  (link_rst_n)
  );

  // arbiter
  logic        command_valid;
  logic        command_ready;
  logic [35:0] command_data;
  logic        entry_valid;
  logic        entry_ready;
  logic [63:0] entry_data;
  logic        response_valid;
  logic        response_ready;
  logic [32:0] response_data;
  logic [31:0] lost_writes;

  memory_arbiter u_arbiter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_write      (cmd_write),
    .cmd_address    (cmd_address),
    .cmd_length     (cmd_length),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_data     (write_data),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_error     (read_error),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .command_data   (command_data),
    .entry_valid    (entry_valid),
    .entry_ready    (entry_ready),
    .entry_data     (entry_data),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .memory_online  (memory_online),
    .fault          (memory_fault),
    .lost_writes    (lost_writes)
  );

  // crossings
  logic        mem_command_valid;
  logic        mem_command_ready;
  logic [35:0] mem_command_data;
  logic        mem_entry_valid;
  logic        mem_entry_ready;
  logic [63:0] mem_entry_data;
  logic [9:0]  mem_entry_level;
  logic        mem_response_valid;
  logic [32:0] mem_response_data;
  logic [10:0] mem_response_level;

  // The controller pushes responses without looking at ready. It reserves
  // room before every read, and a closed FIFO after a core reset must drop
  // the words that are still on their way.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        mem_response_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // Every side takes the other side's reset on its own clock. The core side
  // must not take the mem reset, and the mem side must enter reset on a mem
  // edge, with the controller's command path, because the sequencer reads
  // its outputs and is reset only at power-up.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .WIDTH              (36),
    .DEPTH_LOG2         (4),
    .WRITE_SIDE_CLOCKED (1'b1),
    .READ_SIDE_CLOCKED  (1'b1)
  ) u_command_fifo (
    .write_clk        (core_clk),
    .write_rst_n      (core_rst_n),
    .write_valid      (command_valid),
    .write_ready      (command_ready),
    .write_data       (command_data),
    .write_level      (),
    .write_side_rst_n (),
    .read_clk         (mem_clk),
    .read_rst_n       (command_rst_n),
    .read_valid       (mem_command_valid),
    .read_ready       (mem_command_ready),
    .read_data        (mem_command_data),
    .read_level       (),
    .read_side_rst_n  ()
  );

  // Read the entries through the block RAM's output register, so that the
  // controller's data path starts at a register inside the RAM.
  cdc_fifo #(
    .WIDTH               (64),
    .DEPTH_LOG2          (9),
    .RAM_OUTPUT_REGISTER (1'b1),
    .WRITE_SIDE_CLOCKED  (1'b1),
    .READ_SIDE_CLOCKED   (1'b1)
  ) u_entry_fifo (
    .write_clk        (core_clk),
    .write_rst_n      (core_rst_n),
    .write_valid      (entry_valid),
    .write_ready      (entry_ready),
    .write_data       (entry_data),
    .write_level      (),
    .write_side_rst_n (),
    .read_clk         (mem_clk),
    .read_rst_n       (command_rst_n),
    .read_valid       (mem_entry_valid),
    .read_ready       (mem_entry_ready),
    .read_data        (mem_entry_data),
    .read_level       (mem_entry_level),
    .read_side_rst_n  ()
  );

  // The write side decides ready a cycle ahead, so the controller reserves
  // one entry less than the FIFO holds.
  cdc_fifo #(
    .WIDTH              (33),
    .DEPTH_LOG2         (10),
    .REGISTERED_READY   (1'b1),
    .WRITE_SIDE_CLOCKED (1'b1),
    .READ_SIDE_CLOCKED  (1'b1)
  ) u_response_fifo (
    .write_clk        (mem_clk),
    .write_rst_n      (command_rst_n),
    .write_valid      (mem_response_valid),
    .write_ready      (mem_response_ready),
    .write_data       (mem_response_data),
    .write_level      (mem_response_level),
    .write_side_rst_n (),
    .read_clk         (core_clk),
    .read_rst_n       (core_rst_n),
    .read_valid       (response_valid),
    .read_ready       (response_ready),
    .read_data        (response_data),
    .read_level       (),
    .read_side_rst_n  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // controller
  logic bus_busy;

  sdram_controller #(
    .POWER_UP_CYCLES (POWER_UP_CYCLES),
    .CAPTURE_PHASE   (CAPTURE_PHASE),
    .CAPTURE_LATENCY (CAPTURE_LATENCY),
    .RETURN_DEPTH    (1023)
  ) u_controller (
    .clk            (mem_clk),
    .power_rst_n    (sequencer_rst_n),
    .rst_n          (mem_rst_n),
    .link_rst_n     (link_rst_n),
    .command_rst_n  (command_rst_n),
    .capture_clk    (mem_capture_clk),
    .ready          (controller_ready_mem),
    .command_valid  (mem_command_valid),
    .command_ready  (mem_command_ready),
    .command_data   (mem_command_data),
    .entry_valid    (mem_entry_valid),
    .entry_ready    (mem_entry_ready),
    .entry_data     (mem_entry_data),
    .entry_level    (mem_entry_level),
    .response_valid (mem_response_valid),
    .response_data  (mem_response_data),
    .response_level (mem_response_level),
    .bus_busy       (bus_busy),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq       (sdram_dq)
  );

  // cycle counters, cleared by a write of MEMORY_BUSY_CYCLES
  logic        clear_request;
  logic        clear_counters;
  logic [31:0] busy_cycles;
  logic [31:0] total_cycles;

  // The counters keep their own reset, so the clear takes the core reset
  // on the mem clock, and the pair takes the mem reset on the core clock.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_pulse #(.DESTINATION_CLOCKED(1'b1)) u_clear_pulse (
    .source_clk             (core_clk),
    .source_rst_n           (core_rst_n),
    .source_pulse           (clear_request),
    .source_side_rst_n      (),
    .destination_clk        (mem_clk),
    .destination_rst_n      (mem_rst_n),
    .destination_pulse      (clear_counters),
    .destination_side_rst_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        bus_busy_q;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      bus_busy_q   <= 1'b0;
      busy_cycles  <= '0;
      total_cycles <= '0;
    end else begin
      bus_busy_q <= bus_busy;
      if (clear_counters) begin
        busy_cycles  <= '0;
        total_cycles <= '0;
      end else begin
        busy_cycles  <= busy_cycles + 32'(bus_busy_q);
        total_cycles <= total_cycles + 1'b1;
      end
    end
  end

  // publish both counters as one pair
  logic        pair_valid;
  logic [63:0] pair;
  logic [31:0] published_busy;
  logic [31:0] published_total;
  logic [31:0] snapshot_total;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_handshake #(
    .WIDTH               (64),
    .SOURCE_CLOCKED      (1'b1),
    .DESTINATION_CLOCKED (1'b1)
  ) u_counter_pair (
    .source_clk             (mem_clk),
    .source_rst_n           (mem_rst_n),
    .source_valid           (1'b1),
    .source_ready           (),
    .source_data            ({busy_cycles, total_cycles}),
    .source_side_rst_n      (),
    .destination_clk        (core_clk),
    .destination_rst_n      (core_rst_n),
    .destination_valid      (pair_valid),
    .destination_ready      (1'b1),
    .destination_data       (pair),
    .destination_side_rst_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      published_busy  <= '0;
      published_total <= '0;
    end else if (pair_valid) begin
      {published_busy, published_total} <= pair;
    end
  end

  // registers; reading MEMORY_BUSY_CYCLES latches the total beside it
  logic apb_access;

  assign apb_access    = apb_psel && apb_penable;
  assign clear_request = apb_access && apb_pwrite && apb_paddr[3:2] == 2'd2;
  assign apb_pready    = 1'b1;
  assign apb_pslverr   = 1'b0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)                                                  snapshot_total <= '0;
    else if (apb_access && !apb_pwrite && apb_paddr[3:2] == 2'd2) snapshot_total <= published_total;
  end

  always_comb begin
    case (apb_paddr[3:2])
      2'd0:    apb_prdata = {31'h0, memory_fault};
      2'd1:    apb_prdata = lost_writes;
      2'd2:    apb_prdata = published_busy;
      default: apb_prdata = snapshot_total;
    endcase
  end

endmodule
