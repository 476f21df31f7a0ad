// Reset controller

module reset_controller #(
  parameter int PULSE_CYCLES = 16
) (
  input  logic        core_clk,
  input  logic        mem_clk,
  input  logic        tx0_clk,
  input  logic        tx1_clk,
  input  logic        rx0_clk,
  input  logic        rx1_clk,
  input  logic        usb_clk,
  input  logic        reset_button_n,
  input  logic        pll_locked,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [3:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        core_rst_n,
  output logic        mem_rst_n,
  output logic        tx0_rst_n,
  output logic        tx1_rst_n,
  output logic        rx0_rst_n,
  output logic        rx1_rst_n,
  output logic        usb_rst_n,

  output logic        system_rst_n,
  output logic        core_reset_request,
  output logic        mem_reset_request,
  output logic        usb_reset_request
);

  // RESET_CONTROL and RESET_STATUS bits
  localparam int BIT_CORE = 0;
  localparam int BIT_MEM  = 1;
  localparam int BIT_RX0  = 2;
  localparam int BIT_RX1  = 3;
  localparam int BIT_TX0  = 4;
  localparam int BIT_TX1  = 5;
  localparam int BIT_USB  = 6;
  localparam int BIT_LOCK = 8;

  localparam logic [3:0] ADDRESS_CONTROL = 4'h0;
  localparam logic [3:0] ADDRESS_STATUS  = 4'h4;

  // Power reset from the pin and PLL lock
  logic power_rst_n;

  assign power_rst_n = reset_button_n & pll_locked;

  reset_sync u_system_reset (
    .clk         (core_clk),
    .async_rst_n (power_rst_n),
    .sync_rst_n  (system_rst_n)
  );

  // Register held through a core reset
  localparam int COUNT_WIDTH = $clog2(PULSE_CYCLES + 1);

  logic [BIT_TX1:BIT_MEM]  hold;
  logic [COUNT_WIDTH-1:0]  core_pulse;
  logic [COUNT_WIDTH-1:0]  usb_pulse;
  logic                    core_release_n;
  logic                    core_rst_local_n;
  logic                    usb_release_n;
  logic                    write_control;

  // The bus comes from core flip-flops, which a core reset clears at once, so
  // writes are ignored while a core reset is requested, as in the bridge
  // registers. The write that requests it is taken on the edge before.
  assign write_control = apb_psel && apb_penable && apb_pwrite && apb_paddr == ADDRESS_CONTROL &&
                         core_release_n;

  always_ff @(posedge core_clk or negedge system_rst_n) begin
    if (!system_rst_n) begin
      hold           <= '0;
      core_pulse     <= '0;
      usb_pulse      <= '0;
      core_release_n <= 1'b1;
      usb_release_n  <= 1'b1;
    end else begin
      if (write_control) hold <= apb_pwdata[BIT_TX1:BIT_MEM];

      // count the pulses down
      if (write_control && apb_pwdata[BIT_CORE]) begin
        core_pulse <= COUNT_WIDTH'(PULSE_CYCLES);
      end else if (core_pulse != '0) begin
        core_pulse <= core_pulse - 1'b1;
      end
      if (write_control && apb_pwdata[BIT_USB]) begin
        usb_pulse <= COUNT_WIDTH'(PULSE_CYCLES);
      end else if (usb_pulse != '0) begin
        usb_pulse <= usb_pulse - 1'b1;
      end

      // Register the requests so that the asynchronous reset inputs below are
      // driven from flops and never glitch.
      core_release_n <= !((write_control && apb_pwdata[BIT_CORE]) || core_pulse > 1);
      usb_release_n  <= !((write_control && apb_pwdata[BIT_USB]) || usb_pulse > 1);
    end
  end

  // Assert at once, release on each domain's own clock
  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (power_rst_n & core_release_n),
    .sync_rst_n  (core_rst_local_n)
  );

  // Take the core reset onto a global net, because it reaches most of the
  // design's flip-flops and crowded the fabric's routing. The net carries it
  // active high, as the flip-flops' reset inputs take it, so that synthesis
  // puts no inverter between the buffer and the flip-flops.
  logic core_rst_local;
  logic core_rst_global;

  assign core_rst_local = !core_rst_local_n;

  global_buffer u_core_reset_buffer (
    .in  (core_rst_local),
    .out (core_rst_global)
  );

  assign core_rst_n = !core_rst_global;

  // Tell the power-reset domain when a core reset is requested. It rises on
  // the edge that starts the reset and falls two edges before the release.
  assign core_reset_request = !core_release_n;

  // Tell the bridge of the mem and usb requests, which it must act on from
  // the write that makes them, a few edges before their resets assert.
  assign mem_reset_request = hold[BIT_MEM];
  assign usb_reset_request = !usb_release_n;

  // The mem, transmit and usb requests of RESET_CONTROL pass the chain of
  // their domain's synchronizer, so that such a reset asserts just after an
  // edge of its own clock. Registers there without a reset (the RGMII output
  // cells, FIFO storage, the held handshake data) then never see it clear
  // their inputs inside the capture window. The receive clocks stop without
  // a link, so their requests still assert at once, as do the pin and lock.
  reset_sync u_mem_reset (
    .clk             (mem_clk),
    .async_rst_n     (power_rst_n),
    .clocked_request (hold[BIT_MEM]),
    .sync_rst_n      (mem_rst_n)
  );

  reset_sync u_rx0_reset (
    .clk         (rx0_clk),
    .async_rst_n (power_rst_n & ~hold[BIT_RX0]),
    .sync_rst_n  (rx0_rst_n)
  );

  reset_sync u_rx1_reset (
    .clk         (rx1_clk),
    .async_rst_n (power_rst_n & ~hold[BIT_RX1]),
    .sync_rst_n  (rx1_rst_n)
  );

  reset_sync u_tx0_reset (
    .clk             (tx0_clk),
    .async_rst_n     (power_rst_n),
    .clocked_request (hold[BIT_TX0]),
    .sync_rst_n      (tx0_rst_n)
  );

  reset_sync u_tx1_reset (
    .clk             (tx1_clk),
    .async_rst_n     (power_rst_n),
    .clocked_request (hold[BIT_TX1]),
    .sync_rst_n      (tx1_rst_n)
  );

  reset_sync u_usb_reset (
    .clk             (usb_clk),
    .async_rst_n     (power_rst_n),
    .clocked_request (!usb_release_n),
    .sync_rst_n      (usb_rst_n)
  );

  // Bring the other domains' resets back for RESET_STATUS
  logic [BIT_USB:BIT_MEM] released;

  cell_sync #(.WIDTH(BIT_USB - BIT_MEM + 1)) u_status_sync (
    .clk   (core_clk),
    .rst_n (system_rst_n),
    .d     ({usb_rst_n, tx1_rst_n, tx0_rst_n, rx1_rst_n, rx0_rst_n, mem_rst_n}),
    .q     (released)
  );

  // Read registers
  logic [31:0] status;
  logic        locked_synced;

  cell_sync u_lock_sync (
    .clk   (core_clk),
    .rst_n (system_rst_n),
    .d     (pll_locked),
    .q     (locked_synced)
  );

  always_comb begin
    status = '0;
    status[BIT_CORE] = !core_rst_n;
    status[BIT_USB:BIT_MEM] = ~released;
    status[BIT_LOCK] = locked_synced;
  end

  always_comb begin
    apb_prdata  = '0;
    apb_pslverr = 1'b0;
    case (apb_paddr)
      ADDRESS_CONTROL: apb_prdata[BIT_TX1:BIT_MEM] = hold;
      ADDRESS_STATUS:  apb_prdata = status;
      default:         apb_pslverr = apb_psel && apb_penable;
    endcase
  end

  assign apb_pready = 1'b1;

endmodule
