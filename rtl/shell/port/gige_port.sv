// Gigabit port

module gige_port
  import rbm_pkg::*;
#(
  parameter logic [47:0] SOURCE_MAC       = 48'h02_00_00_00_00_01,
  parameter logic [47:0] DESTINATION_MAC  = 48'h02_00_00_00_00_02,
  parameter int          LINK_TIMEOUT     = 800,
  parameter int          CREDIT_TIMEOUT   = 128,
  parameter int          MDIO_RATIO       = 11,
  parameter int          PHY_RESET_CYCLES = 500_000
) (
  input  logic              rx_clk,
  input  logic              rx_rst_n,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              tx_clk,
  input  logic              tx_rst_n,

  input  logic [3:0]        phy_rxd,
  input  logic              phy_rx_ctl,
  output logic              phy_txc,
  output logic              phy_tx_ctl,
  output logic [3:0]        phy_txd,
  output logic              phy_mdc,
  output logic              phy_mdio_out,
  output logic              phy_mdio_oe,
  input  logic              phy_mdio_in,
  output logic              phy_reset_n,
  input  logic              phy_int_n,

  output logic              segment_valid,
  input  logic              segment_ready,
  output segment_t          segment,
  input  logic              response_valid,
  input  segment_response_t response,
  output logic              completion_valid,
  input  logic              completion_ready,
  output completion_t       completion,
  input  logic              credit_valid,
  output logic              credit_ready,
  input  logic [11:0]       credit_connection,
  input  logic [15:0]       credit_limit,
  output logic              port_down,
  input  logic              abort_done,

  output logic              memory_cmd_valid,
  input  logic              memory_cmd_ready,
  output logic              memory_cmd_write,
  output logic [24:0]       memory_cmd_address,
  output logic [9:0]        memory_cmd_length,
  output logic              memory_write_valid,
  input  logic              memory_write_ready,
  output logic [63:0]       memory_write_data,

  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [5:0]        apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  output logic [7:0]        trace_events,
  output logic              phy_interrupt
);

  localparam int FIFO_DEPTH_LOG2 = 5;

  // Receive clock domain

  logic       gmii_rx_dv;
  logic       gmii_rx_er;
  logic [7:0] gmii_rxd;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       frame_start;
  logic       frame_end;
  logic       frame_good;
  logic       overflow_rx;
  logic [4:0] rx_count;

  rgmii_receive u_rgmii_receive (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .phy_rxd    (phy_rxd),
    .phy_rx_ctl (phy_rx_ctl),
    .gmii_rx_dv (gmii_rx_dv),
    .gmii_rx_er (gmii_rx_er),
    .gmii_rxd   (gmii_rxd)
  );

  mac_receive u_mac_receive (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .gmii_rx_dv  (gmii_rx_dv),
    .gmii_rx_er  (gmii_rx_er),
    .gmii_rxd    (gmii_rxd),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .frame_start (frame_start),
    .frame_end   (frame_end),
    .frame_good  (frame_good)
  );

  // The core side watches bit 4, which toggles every 16 receive cycles and
  // is slow enough to sample at the core clock.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) rx_count <= '0;
    else           rx_count <= rx_count + 1'b1;
  end

  // Frame buffer

  logic        flushed;
  logic        rx_in_reset;
  logic        frame_ready;
  logic [11:0] frame_bytes;
  logic        read_enable;
  logic [8:0]  read_offset;
  logic [63:0] read_data;
  logic        frame_done;

  frame_buffer u_frame_buffer (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .frame_start (frame_start),
    .frame_end   (frame_end),
    .frame_good  (frame_good),
    .overflow    (overflow_rx),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_in_reset (rx_in_reset),
    .flushed     (flushed),
    .frame_ready (frame_ready),
    .frame_bytes (frame_bytes),
    .read_enable (read_enable),
    .read_offset (read_offset),
    .read_data   (read_data),
    .frame_done  (frame_done)
  );

  // Core clock domain

  logic stopping;
  logic busy;
  logic link_up;
  logic frame_taken;
  logic bad_header;
  logic down_drop;
  logic crc_error;
  logic overflow;
  logic credit_frame;

  frame_dispatch u_frame_dispatch (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .flushed            (flushed),
    .frame_ready        (frame_ready),
    .frame_bytes        (frame_bytes),
    .read_enable        (read_enable),
    .read_offset        (read_offset),
    .read_data          (read_data),
    .frame_done         (frame_done),
    .stopping           (stopping),
    .busy               (busy),
    .segment_valid      (segment_valid),
    .segment_ready      (segment_ready),
    .segment            (segment),
    .response_valid     (response_valid),
    .response           (response),
    .completion_valid   (completion_valid),
    .completion_ready   (completion_ready),
    .completion         (completion),
    .memory_cmd_valid   (memory_cmd_valid),
    .memory_cmd_ready   (memory_cmd_ready),
    .memory_cmd_write   (memory_cmd_write),
    .memory_cmd_address (memory_cmd_address),
    .memory_cmd_length  (memory_cmd_length),
    .memory_write_valid (memory_write_valid),
    .memory_write_ready (memory_write_ready),
    .memory_write_data  (memory_write_data),
    .frame_taken        (frame_taken),
    .bad_header         (bad_header),
    .down_drop          (down_drop)
  );

  link_monitor #(.TIMEOUT(LINK_TIMEOUT)) u_link_monitor (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_toggle   (rx_count[4]),
    .rx_in_reset (rx_in_reset),
    .busy        (busy),
    .abort_done  (abort_done),
    .stopping    (stopping),
    .port_down   (port_down),
    .link_up     (link_up)
  );

  // Bring receive and transmit events over for the counters. The counters
  // run through receive and transmit resets, so each destination side takes
  // the source reset on the core clock.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_pulse #(.DESTINATION_CLOCKED(1'b1)) u_crc_error (
    .source_clk             (rx_clk),
    .source_rst_n           (rx_rst_n),
    .source_pulse           (frame_end && !frame_good),
    .source_side_rst_n      (),
    .destination_clk        (core_clk),
    .destination_rst_n      (core_rst_n),
    .destination_pulse      (crc_error),
    .destination_side_rst_n ()
  );

  cdc_pulse #(.DESTINATION_CLOCKED(1'b1)) u_overflow (
    .source_clk             (rx_clk),
    .source_rst_n           (rx_rst_n),
    .source_pulse           (overflow_rx),
    .source_side_rst_n      (),
    .destination_clk        (core_clk),
    .destination_rst_n      (core_rst_n),
    .destination_pulse      (overflow),
    .destination_side_rst_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Credit transmit

  logic                     tx_ready;
  logic                     credit_fifo_write_valid;
  logic                     credit_fifo_write_ready;
  logic [39:0]              credit_fifo_write_data;
  logic [FIFO_DEPTH_LOG2:0] credit_fifo_write_level;
  logic                     credit_fifo_read_valid;
  logic                     credit_fifo_read_ready;
  logic [39:0]              credit_fifo_read_data;
  logic [FIFO_DEPTH_LOG2:0] credit_fifo_read_level;
  logic                     credit_queued;
  logic                     credit_sent;
  logic                     gmii_tx_en;
  logic [7:0]               gmii_txd;

  logic tx_up;
  logic tx_logic_rst_n;

  // Retime the transmit reset next to the transmit logic, because the reset
  // controller's register sits mid-die and its release is a timed path.
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) tx_logic_rst_n <= 1'b0;
    else           tx_logic_rst_n <= 1'b1;
  end

  always_ff @(posedge tx_clk or negedge tx_logic_rst_n) begin
    if (!tx_logic_rst_n) tx_up <= 1'b0;
    else                 tx_up <= 1'b1;
  end

  cell_sync u_tx_ready (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (tx_up),
    .q     (tx_ready)
  );

  credit_framer #(
    .SOURCE_MAC      (SOURCE_MAC),
    .DESTINATION_MAC (DESTINATION_MAC),
    .TIMEOUT         (CREDIT_TIMEOUT),
    .FIFO_DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) u_credit_framer (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .tx_ready          (tx_ready),
    .credit_valid      (credit_valid),
    .credit_ready      (credit_ready),
    .credit_connection (credit_connection),
    .credit_limit      (credit_limit),
    .fifo_valid        (credit_fifo_write_valid),
    .fifo_ready        (credit_fifo_write_ready),
    .fifo_data         (credit_fifo_write_data),
    .fifo_level        (credit_fifo_write_level),
    .frame_queued      (credit_queued)
  );

  // Neither the credit framer nor the transmit MAC shares the other side's
  // reset, so both sides take it on their own clocks.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .WIDTH              (40),
    .DEPTH_LOG2         (FIFO_DEPTH_LOG2),
    .WRITE_SIDE_CLOCKED (1'b1),
    .READ_SIDE_CLOCKED  (1'b1)
  ) u_credit_fifo (
    .write_clk        (core_clk),
    .write_rst_n      (core_rst_n),
    .write_valid      (credit_fifo_write_valid),
    .write_ready      (credit_fifo_write_ready),
    .write_data       (credit_fifo_write_data),
    .write_level      (credit_fifo_write_level),
    .write_side_rst_n (),
    .read_clk         (tx_clk),
    .read_rst_n       (tx_rst_n),
    .read_valid       (credit_fifo_read_valid),
    .read_ready       (credit_fifo_read_ready),
    .read_data        (credit_fifo_read_data),
    .read_level       (credit_fifo_read_level),
    .read_side_rst_n  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  mac_transmit #(.FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_mac_transmit (
    .tx_clk     (tx_clk),
    .tx_rst_n   (tx_logic_rst_n),
    .fifo_valid (credit_fifo_read_valid),
    .fifo_ready (credit_fifo_read_ready),
    .fifo_data  (credit_fifo_read_data),
    .fifo_level (credit_fifo_read_level),
    .gmii_tx_en (gmii_tx_en),
    .gmii_txd   (gmii_txd),
    .frame_sent (credit_sent)
  );

  rgmii_transmit u_rgmii_transmit (
    .tx_clk     (tx_clk),
    .tx_rst_n   (tx_logic_rst_n),
    .gmii_tx_en (gmii_tx_en),
    .gmii_txd   (gmii_txd),
    .phy_txc    (phy_txc),
    .phy_tx_ctl (phy_tx_ctl),
    .phy_txd    (phy_txd)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_pulse #(.DESTINATION_CLOCKED(1'b1)) u_credit_sent (
    .source_clk             (tx_clk),
    .source_rst_n           (tx_rst_n),
    .source_pulse           (credit_sent),
    .source_side_rst_n      (),
    .destination_clk        (core_clk),
    .destination_rst_n      (core_rst_n),
    .destination_pulse      (credit_frame),
    .destination_side_rst_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Management

  logic        mdio_phase;
  logic        mdio_start;
  logic        mdio_read;
  logic [4:0]  mdio_phy;
  logic [4:0]  mdio_register;
  logic [15:0] mdio_write_data;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  // MDC toggles on every phase, so it runs at half the phase rate (2.5 MHz).
  cell_clock_divider #(.RATIO(MDIO_RATIO)) u_mdio_divider (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .phase (mdio_phase)
  );

  mdio_master u_mdio_master (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .phase            (mdio_phase),
    .start            (mdio_start),
    .read             (mdio_read),
    .phy_address      (mdio_phy),
    .register_address (mdio_register),
    .write_data       (mdio_write_data),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .mdc              (phy_mdc),
    .mdio_out         (phy_mdio_out),
    .mdio_oe          (phy_mdio_oe),
    .mdio_in          (phy_mdio_in)
  );

  port_registers u_port_registers (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .link_up         (link_up),
    .port_down       (port_down),
    .abort_done      (abort_done),
    .frame_taken     (frame_taken),
    .crc_error       (crc_error),
    .overflow        (overflow),
    .down_drop       (down_drop),
    .bad_header      (bad_header),
    .credit_frame    (credit_frame),
    .mdio_start      (mdio_start),
    .mdio_read       (mdio_read),
    .mdio_phy        (mdio_phy),
    .mdio_register   (mdio_register),
    .mdio_write_data (mdio_write_data),
    .mdio_busy       (mdio_busy),
    .mdio_read_data  (mdio_read_data)
  );

  // PHY reset and interrupt

  logic        all_reset_n;
  logic        phy_reset_release;
  logic [18:0] phy_reset_count;

  // Only a reset of the whole port (reset pin or PLL lock) resets the PHY,
  // because a PHY reset stops its receive clock and takes the link down.
  assign all_reset_n = core_rst_n | rx_rst_n | tx_rst_n;

  reset_sync u_phy_reset (
    .clk         (core_clk),
    .async_rst_n (all_reset_n),
    .sync_rst_n  (phy_reset_release)
  );

  always_ff @(posedge core_clk or negedge phy_reset_release) begin
    if (!phy_reset_release) begin
      phy_reset_count <= '0;
      phy_reset_n     <= 1'b0;
    end else if (32'(phy_reset_count) < PHY_RESET_CYCLES) begin
      phy_reset_count <= phy_reset_count + 1'b1;
    end else begin
      phy_reset_n <= 1'b1;
    end
  end

  cell_sync u_phy_interrupt (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (!phy_int_n),
    .q     (phy_interrupt)
  );

  // Trace taps

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trace_events <= '0;
    end else begin
      trace_events <= {credit_queued,
                       completion_valid && completion_ready,
                       response_valid && response.code == RSP_RETRY,
                       response_valid && response.code == RSP_GRANT,
                       segment_valid && segment_ready,
                       down_drop,
                       bad_header,
                       frame_taken};
    end
  end

endmodule
