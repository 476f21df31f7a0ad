// Prototype top level

module rbm_top
  import rbm_pkg::*;
#(
  // board values from the SDRAM read budget; a zero-delay simulation needs 180 and 3
  parameter int MEM_CAPTURE_PHASE    = 34,
  parameter int MEM_CAPTURE_LATENCY  = 4,
  parameter int SDRAM_POWER_UP       = 25000,
  parameter int PHY_RESET_CYCLES     = 500_000
) (
  input  logic        clk_ref,
  input  logic        reset_button_n,
  output logic [3:0]  led,
  input  logic        trigger_in,
  output logic        trigger_out,

  input  logic        phy0_rxc,
  input  logic        phy0_rx_ctl,
  input  logic [3:0]  phy0_rxd,
  output logic        phy0_txc,
  output logic        phy0_tx_ctl,
  output logic [3:0]  phy0_txd,
  output logic        phy0_mdc,
  inout  wire         phy0_mdio,
  output logic        phy0_reset_n,
  input  logic        phy0_int_n,

  input  logic        phy1_rxc,
  input  logic        phy1_rx_ctl,
  input  logic [3:0]  phy1_rxd,
  output logic        phy1_txc,
  output logic        phy1_tx_ctl,
  output logic [3:0]  phy1_txd,
  output logic        phy1_mdc,
  inout  wire         phy1_mdio,
  output logic        phy1_reset_n,
  input  logic        phy1_int_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,
  output logic        usb_reset_n,
  inout  wire         usb_wakeup_n
);

  // Clocks
  logic core_clk;
  logic mem_clk;
  logic mem_capture_clk;
  logic pll_locked;

  pll_main #(
    .CAPTURE_PHASE (MEM_CAPTURE_PHASE)
  ) u_pll (
    .clk_ref         (clk_ref),
    .core_clk        (core_clk),
    .mem_clk         (mem_clk),
    .mem_capture_clk (mem_capture_clk),
    .locked          (pll_locked)
  );

  // Register bus from the bridge, decoded to every unit
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [9:0]  slave_psel;
  logic [31:0] slave_prdata [10];
  logic [9:0]  slave_pready;
  logic [9:0]  slave_pslverr;

  shell_registers u_registers (
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_paddr     (apb_paddr[15:4]),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .slave_psel    (slave_psel),
    .slave_prdata  (slave_prdata),
    .slave_pready  (slave_pready),
    .slave_pslverr (slave_pslverr)
  );

  // Resets
  logic core_rst_n;
  logic mem_rst_n;
  logic tx_rst_n [PORTS];
  logic rx_rst_n [PORTS];
  logic usb_rst_n;
  logic system_rst_n;
  logic core_reset_request;
  logic mem_reset_request;
  logic usb_reset_request;

  reset_controller u_resets (
    .core_clk           (core_clk),
    .mem_clk            (mem_clk),
    .tx0_clk            (mem_clk),
    .tx1_clk            (mem_clk),
    .rx0_clk            (phy0_rxc),
    .rx1_clk            (phy1_rxc),
    .usb_clk            (usb_clk),
    .reset_button_n     (reset_button_n),
    .pll_locked         (pll_locked),
    .apb_psel           (slave_psel[1]),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr[3:0]),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (slave_prdata[1]),
    .apb_pready         (slave_pready[1]),
    .apb_pslverr        (slave_pslverr[1]),
    .core_rst_n         (core_rst_n),
    .mem_rst_n          (mem_rst_n),
    .tx0_rst_n          (tx_rst_n[0]),
    .tx1_rst_n          (tx_rst_n[1]),
    .rx0_rst_n          (rx_rst_n[0]),
    .rx1_rst_n          (rx_rst_n[1]),
    .usb_rst_n          (usb_rst_n),
    .system_rst_n       (system_rst_n),
    .core_reset_request (core_reset_request),
    .mem_reset_request  (mem_reset_request),
    .usb_reset_request  (usb_reset_request)
  );

  // Clock monitor
  clock_monitor u_clocks (
    .core_clk     (core_clk),
    .system_rst_n (system_rst_n),
    .rx0_clk      (phy0_rxc),
    .rx1_clk      (phy1_rxc),
    .usb_clk      (usb_clk),
    .mem_clk      (mem_clk),
    .capture_clk  (mem_capture_clk),
    .apb_psel     (slave_psel[9]),
    .apb_penable  (apb_penable),
    .apb_paddr    (apb_paddr[4:0]),
    .apb_prdata   (slave_prdata[9]),
    .apb_pready   (slave_pready[9]),
    .apb_pslverr  (slave_pslverr[9])
  );

  // Block
  logic              segment_valid     [PORTS];
  logic              segment_ready     [PORTS];
  segment_t          segment           [PORTS];
  logic              response_valid    [PORTS];
  segment_response_t response          [PORTS];
  logic              completion_valid  [PORTS];
  logic              completion_ready  [PORTS];
  completion_t       completion        [PORTS];
  logic              credit_valid      [PORTS];
  logic              credit_ready      [PORTS];
  logic [11:0]       credit_connection [PORTS];
  logic [15:0]       credit_limit      [PORTS];
  logic              port_down         [PORTS];
  logic              abort_done        [PORTS];

  logic        ring_cmd_valid;
  logic        ring_cmd_ready;
  logic        ring_cmd_write;
  logic [24:0] ring_cmd_address;
  logic [9:0]  ring_cmd_length;
  logic        ring_write_valid;
  logic        ring_write_ready;
  logic [31:0] ring_write_data;
  logic        ring_read_valid;
  logic [31:0] ring_read_data;
  logic        ring_read_error;

  logic [16:0] cq_producer       [COMPLETION_RINGS];
  logic        cq_ready          [COMPLETION_RINGS];
  logic [4:0]  cq_size_log2      [COMPLETION_RINGS];
  logic        cq_consumer_write [2];
  logic [16:0] cq_consumer       [2];
  logic        rr_producer_write [2];
  logic [15:0] rr_producer       [2];
  logic [4:0]  rr_size_log2      [RETURN_RINGS];
  logic        rr_enable         [RETURN_RINGS];
  logic [15:0] rr_consumer       [RETURN_RINGS];
  logic        block_ready;
  logic        reject_valid;
  logic [1:0]  reject_reason;
  logic [31:0] reject_handle;
  logic        refused_valid;
  logic [11:0] refused_connection;
  logic [14:0] refused_window;

  rbm u_rbm (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (1'b0),
    .apb_psel           (slave_psel[0]),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (slave_prdata[0]),
    .apb_pready         (slave_pready[0]),
    .apb_pslverr        (slave_pslverr[0]),
    .segment_valid      (segment_valid),
    .segment_ready      (segment_ready),
    .segment            (segment),
    .response_valid     (response_valid),
    .response           (response),
    .completion_valid   (completion_valid),
    .completion_ready   (completion_ready),
    .completion         (completion),
    .credit_valid       (credit_valid),
    .credit_ready       (credit_ready),
    .credit_connection  (credit_connection),
    .credit_limit       (credit_limit),
    .port_down          (port_down),
    .abort_done         (abort_done),
    .memory_cmd_valid   (ring_cmd_valid),
    .memory_cmd_ready   (ring_cmd_ready),
    .memory_cmd_write   (ring_cmd_write),
    .memory_cmd_address (ring_cmd_address),
    .memory_cmd_length  (ring_cmd_length),
    .memory_write_valid (ring_write_valid),
    .memory_write_ready (ring_write_ready),
    .memory_write_data  (ring_write_data),
    .memory_read_valid  (ring_read_valid),
    .memory_read_data   (ring_read_data),
    .memory_read_error  (ring_read_error),
    .cq_producer        (cq_producer),
    .cq_ready           (cq_ready),
    .cq_size_log2       (cq_size_log2),
    .cq_consumer_write  (cq_consumer_write),
    .cq_consumer        (cq_consumer),
    .rr_producer_write  (rr_producer_write),
    .rr_producer        (rr_producer),
    .rr_size_log2       (rr_size_log2),
    .rr_enable          (rr_enable),
    .rr_consumer        (rr_consumer),
    .ready              (block_ready),
    .reject_valid       (reject_valid),
    .reject_reason      (reject_reason),
    .reject_handle      (reject_handle),
    .refused_valid      (refused_valid),
    .refused_connection (refused_connection),
    .refused_window     (refused_window)
  );

  // Gigabit ports
  logic        phy_rxc      [PORTS];
  logic        phy_rx_ctl   [PORTS];
  logic [3:0]  phy_rxd      [PORTS];
  logic        phy_txc      [PORTS];
  logic        phy_tx_ctl   [PORTS];
  logic [3:0]  phy_txd      [PORTS];
  logic        phy_mdc      [PORTS];
  logic        mdio_out     [PORTS];
  logic        mdio_drive   [PORTS];
  logic        mdio_in      [PORTS];
  logic        phy_reset_n  [PORTS];
  logic        phy_int_n    [PORTS];

  logic        payload_cmd_valid   [PORTS];
  logic        payload_cmd_ready   [PORTS];
  logic        payload_cmd_write   [PORTS];
  logic [24:0] payload_cmd_address [PORTS];
  logic [9:0]  payload_cmd_length  [PORTS];
  logic        payload_write_valid [PORTS];
  logic        payload_write_ready [PORTS];
  logic [63:0] payload_write_data  [PORTS];

  assign phy_rxc[0]    = phy0_rxc;
  assign phy_rx_ctl[0] = phy0_rx_ctl;
  assign phy_rxd[0]    = phy0_rxd;
  assign phy_int_n[0]  = phy0_int_n;
  assign phy_rxc[1]    = phy1_rxc;
  assign phy_rx_ctl[1] = phy1_rx_ctl;
  assign phy_rxd[1]    = phy1_rxd;
  assign phy_int_n[1]  = phy1_int_n;

  assign phy0_txc     = phy_txc[0];
  assign phy0_tx_ctl  = phy_tx_ctl[0];
  assign phy0_txd     = phy_txd[0];
  assign phy0_mdc     = phy_mdc[0];
  assign phy0_reset_n = phy_reset_n[0];
  assign phy1_txc     = phy_txc[1];
  assign phy1_tx_ctl  = phy_tx_ctl[1];
  assign phy1_txd     = phy_txd[1];
  assign phy1_mdc     = phy_mdc[1];
  assign phy1_reset_n = phy_reset_n[1];

  assign phy0_mdio  = mdio_drive[0] ? mdio_out[0] : 1'bz;
  assign phy1_mdio  = mdio_drive[1] ? mdio_out[1] : 1'bz;
  assign mdio_in[0] = phy0_mdio;
  assign mdio_in[1] = phy1_mdio;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [7:0] port_events;
    logic       port_interrupt;

    gige_port #(
      .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
    ) u_port (
      .rx_clk             (phy_rxc[p]),
      .rx_rst_n           (rx_rst_n[p]),
      .core_clk           (core_clk),
      .core_rst_n         (core_rst_n),
      .tx_clk             (mem_clk),
      .tx_rst_n           (tx_rst_n[p]),
      .phy_rxd            (phy_rxd[p]),
      .phy_rx_ctl         (phy_rx_ctl[p]),
      .phy_txc            (phy_txc[p]),
      .phy_tx_ctl         (phy_tx_ctl[p]),
      .phy_txd            (phy_txd[p]),
      .phy_mdc            (phy_mdc[p]),
      .phy_mdio_out       (mdio_out[p]),
      .phy_mdio_oe        (mdio_drive[p]),
      .phy_mdio_in        (mdio_in[p]),
      .phy_reset_n        (phy_reset_n[p]),
      .phy_int_n          (phy_int_n[p]),
      .segment_valid      (segment_valid[p]),
      .segment_ready      (segment_ready[p]),
      .segment            (segment[p]),
      .response_valid     (response_valid[p]),
      .response           (response[p]),
      .completion_valid   (completion_valid[p]),
      .completion_ready   (completion_ready[p]),
      .completion         (completion[p]),
      .credit_valid       (credit_valid[p]),
      .credit_ready       (credit_ready[p]),
      .credit_connection  (credit_connection[p]),
      .credit_limit       (credit_limit[p]),
      .port_down          (port_down[p]),
      .abort_done         (abort_done[p]),
      .memory_cmd_valid   (payload_cmd_valid[p]),
      .memory_cmd_ready   (payload_cmd_ready[p]),
      .memory_cmd_write   (payload_cmd_write[p]),
      .memory_cmd_address (payload_cmd_address[p]),
      .memory_cmd_length  (payload_cmd_length[p]),
      .memory_write_valid (payload_write_valid[p]),
      .memory_write_ready (payload_write_ready[p]),
      .memory_write_data  (payload_write_data[p]),
      .apb_psel           (slave_psel[3 + p]),
      .apb_penable        (apb_penable),
      .apb_pwrite         (apb_pwrite),
      .apb_paddr          (apb_paddr[5:0]),
      .apb_pwdata         (apb_pwdata),
      .apb_prdata         (slave_prdata[3 + p]),
      .apb_pready         (slave_pready[3 + p]),
      .apb_pslverr        (slave_pslverr[3 + p]),
      .trace_events       (port_events),
      .phy_interrupt      (port_interrupt)
    );
  end

  // Merge the two ports' payload writes into arbiter port 0
  logic        payload_cmd_valid_merged;
  logic        payload_cmd_ready_merged;
  logic        payload_cmd_write_merged;
  logic [24:0] payload_cmd_address_merged;
  logic [9:0]  payload_cmd_length_merged;
  logic        payload_write_valid_merged;
  logic        payload_write_ready_merged;
  logic [63:0] payload_write_data_merged;
  logic        payload_read_valid_merged;
  logic [31:0] payload_read_data_merged;
  logic        payload_read_error_merged;
  logic        payload_read_valid [PORTS];
  logic [31:0] payload_read_data  [PORTS];
  logic        payload_read_error [PORTS];

  memory_merge #(
    .WIDTH (64)
  ) u_payload_merge (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .in_cmd_valid    (payload_cmd_valid),
    .in_cmd_ready    (payload_cmd_ready),
    .in_cmd_write    (payload_cmd_write),
    .in_cmd_address  (payload_cmd_address),
    .in_cmd_length   (payload_cmd_length),
    .in_write_valid  (payload_write_valid),
    .in_write_ready  (payload_write_ready),
    .in_write_data   (payload_write_data),
    .in_read_valid   (payload_read_valid),
    .in_read_data    (payload_read_data),
    .in_read_error   (payload_read_error),
    .out_cmd_valid   (payload_cmd_valid_merged),
    .out_cmd_ready   (payload_cmd_ready_merged),
    .out_cmd_write   (payload_cmd_write_merged),
    .out_cmd_address (payload_cmd_address_merged),
    .out_cmd_length  (payload_cmd_length_merged),
    .out_write_valid (payload_write_valid_merged),
    .out_write_ready (payload_write_ready_merged),
    .out_write_data  (payload_write_data_merged),
    .out_read_valid  (payload_read_valid_merged),
    .out_read_data   (payload_read_data_merged),
    .out_read_error  (payload_read_error_merged)
  );

  // Consumer emulators, merged into arbiter port 2
  logic        emulator_cmd_valid   [2];
  logic        emulator_cmd_ready   [2];
  logic        emulator_cmd_write   [2];
  logic [24:0] emulator_cmd_address [2];
  logic [9:0]  emulator_cmd_length  [2];
  logic        emulator_write_valid [2];
  logic        emulator_write_ready [2];
  logic [31:0] emulator_write_data  [2];
  logic        emulator_read_valid  [2];
  logic [31:0] emulator_read_data   [2];
  logic        emulator_read_error  [2];
  logic        return_valid         [2];
  logic [31:0] return_handle        [2];

  for (genvar e = 0; e < 2; e++) begin : g_emulator
    consumer_emulator #(
      .INDEX (e)
    ) u_emulator (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .apb_psel           (slave_psel[5 + e]),
      .apb_penable        (apb_penable),
      .apb_pwrite         (apb_pwrite),
      .apb_paddr          (apb_paddr[5:0]),
      .apb_pwdata         (apb_pwdata),
      .apb_prdata         (slave_prdata[5 + e]),
      .apb_pready         (slave_pready[5 + e]),
      .apb_pslverr        (slave_pslverr[5 + e]),
      .cq_producer        (cq_producer[e]),
      .cq_ready           (cq_ready[e]),
      .cq_size_log2       (cq_size_log2[e]),
      .cq_consumer_write  (cq_consumer_write[e]),
      .cq_consumer        (cq_consumer[e]),
      .rr_enable          (rr_enable[e]),
      .rr_size_log2       (rr_size_log2[e]),
      .rr_consumer        (rr_consumer[e]),
      .rr_producer_write  (rr_producer_write[e]),
      .rr_producer        (rr_producer[e]),
      .memory_cmd_valid   (emulator_cmd_valid[e]),
      .memory_cmd_ready   (emulator_cmd_ready[e]),
      .memory_cmd_write   (emulator_cmd_write[e]),
      .memory_cmd_address (emulator_cmd_address[e]),
      .memory_cmd_length  (emulator_cmd_length[e]),
      .memory_write_valid (emulator_write_valid[e]),
      .memory_write_ready (emulator_write_ready[e]),
      .memory_write_data  (emulator_write_data[e]),
      .memory_read_valid  (emulator_read_valid[e]),
      .memory_read_data   (emulator_read_data[e]),
      .memory_read_error  (emulator_read_error[e]),
      .return_valid       (return_valid[e]),
      .return_handle      (return_handle[e])
    );
  end

  logic        emulator_cmd_valid_merged;
  logic        emulator_cmd_ready_merged;
  logic        emulator_cmd_write_merged;
  logic [24:0] emulator_cmd_address_merged;
  logic [9:0]  emulator_cmd_length_merged;
  logic        emulator_write_valid_merged;
  logic        emulator_write_ready_merged;
  logic [31:0] emulator_write_data_merged;
  logic        emulator_read_valid_merged;
  logic [31:0] emulator_read_data_merged;
  logic        emulator_read_error_merged;

  memory_merge #(
    .WIDTH (32)
  ) u_emulator_merge (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .in_cmd_valid    (emulator_cmd_valid),
    .in_cmd_ready    (emulator_cmd_ready),
    .in_cmd_write    (emulator_cmd_write),
    .in_cmd_address  (emulator_cmd_address),
    .in_cmd_length   (emulator_cmd_length),
    .in_write_valid  (emulator_write_valid),
    .in_write_ready  (emulator_write_ready),
    .in_write_data   (emulator_write_data),
    .in_read_valid   (emulator_read_valid),
    .in_read_data    (emulator_read_data),
    .in_read_error   (emulator_read_error),
    .out_cmd_valid   (emulator_cmd_valid_merged),
    .out_cmd_ready   (emulator_cmd_ready_merged),
    .out_cmd_write   (emulator_cmd_write_merged),
    .out_cmd_address (emulator_cmd_address_merged),
    .out_cmd_length  (emulator_cmd_length_merged),
    .out_write_valid (emulator_write_valid_merged),
    .out_write_ready (emulator_write_ready_merged),
    .out_write_data  (emulator_write_data_merged),
    .out_read_valid  (emulator_read_valid_merged),
    .out_read_data   (emulator_read_data_merged),
    .out_read_error  (emulator_read_error_merged)
  );

  // Host bridge
  logic        host_cmd_valid;
  logic        host_cmd_ready;
  logic        host_cmd_write;
  logic [24:0] host_cmd_address;
  logic [9:0]  host_cmd_length;
  logic        host_write_valid;
  logic        host_write_ready;
  logic [31:0] host_write_data;
  logic        host_read_valid;
  logic [31:0] host_read_data;
  logic        host_read_error;
  logic [31:0] usb_data_sample;
  logic [3:0]  usb_be_sample;
  logic        usb_txe_sample;
  logic        usb_rxf_sample;
  logic [31:0] usb_data_next;
  logic        usb_drive_next;
  logic [3:0]  usb_be_next;
  logic        usb_wr_n_next;
  logic        usb_rd_n_next;
  logic        usb_oe_n_next;
  logic        usb_siwu_n_next;
  logic        usb_bus_rst_n;
  logic        trace_read_valid;
  logic        trace_read_ready;
  logic        trace_data_valid;
  logic [35:0] trace_data;

  host_bridge u_bridge (
    .usb_clk            (usb_clk),
    .usb_rst_n          (usb_rst_n),
    .usb_data_sample    (usb_data_sample),
    .usb_be_sample      (usb_be_sample),
    .usb_txe_sample     (usb_txe_sample),
    .usb_rxf_sample     (usb_rxf_sample),
    .usb_data_next      (usb_data_next),
    .usb_drive_next     (usb_drive_next),
    .usb_be_next        (usb_be_next),
    .usb_wr_n_next      (usb_wr_n_next),
    .usb_rd_n_next      (usb_rd_n_next),
    .usb_oe_n_next      (usb_oe_n_next),
    .usb_siwu_n_next    (usb_siwu_n_next),
    .usb_bus_rst_n      (usb_bus_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .system_rst_n       (system_rst_n),
    .core_reset_request (core_reset_request),
    .mem_reset_request  (mem_reset_request),
    .usb_reset_request  (usb_reset_request),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .register_psel      (slave_psel[8]),
    .register_prdata    (slave_prdata[8]),
    .register_pready    (slave_pready[8]),
    .register_pslverr   (slave_pslverr[8]),
    .memory_cmd_valid   (host_cmd_valid),
    .memory_cmd_ready   (host_cmd_ready),
    .memory_cmd_write   (host_cmd_write),
    .memory_cmd_address (host_cmd_address),
    .memory_cmd_length  (host_cmd_length),
    .memory_write_valid (host_write_valid),
    .memory_write_ready (host_write_ready),
    .memory_write_data  (host_write_data),
    .memory_read_valid  (host_read_valid),
    .memory_read_data   (host_read_data),
    .memory_read_error  (host_read_error),
    .trace_read_valid   (trace_read_valid),
    .trace_read_ready   (trace_read_ready),
    .trace_data_valid   (trace_data_valid),
    .trace_data         (trace_data)
  );

  // FT601 pins, each with its registers in its own I/O cell, on the reset of
  // the bridge's bus side
  io_register_inout #(
    .WIDTH (32)
  ) u_usb_data (
    .clk        (usb_clk),
    .rst_n      (usb_bus_rst_n),
    .out_data   (usb_data_next),
    .out_enable ({32{usb_drive_next}}),
    .in_data    (usb_data_sample),
    .pad        (usb_data)
  );

  io_register_inout #(
    .WIDTH        (4),
    .OUTPUT_RESET (4'hF)
  ) u_usb_be (
    .clk        (usb_clk),
    .rst_n      (usb_bus_rst_n),
    .out_data   (usb_be_next),
    .out_enable ({4{usb_drive_next}}),
    .in_data    (usb_be_sample),
    .pad        (usb_be)
  );

  io_register_input #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_usb_flags (
    .clk   (usb_clk),
    .rst_n (usb_bus_rst_n),
    .pad   ({usb_txe_n, usb_rxf_n}),
    .data  ({usb_txe_sample, usb_rxf_sample})
  );

  io_register_output #(
    .WIDTH       (4),
    .RESET_VALUE (4'hF)
  ) u_usb_strobes (
    .clk   (usb_clk),
    .rst_n (usb_bus_rst_n),
    .data  ({usb_wr_n_next, usb_rd_n_next, usb_oe_n_next, usb_siwu_n_next}),
    .pad   ({usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n})
  );

  assign usb_wakeup_n = 1'bz;

  // Hold the bridge chip in reset with the board
  assign usb_reset_n = reset_button_n;

  // Arbiter and SDRAM controller
  logic memory_fault;
  logic memory_online;
  logic power_rst_n;

  // reset the SDRAM sequencer only at power-up, never by a mem reset
  assign power_rst_n = reset_button_n & pll_locked;

  memory_subsystem #(
    .POWER_UP_CYCLES (SDRAM_POWER_UP),
    .CAPTURE_PHASE   (MEM_CAPTURE_PHASE),
    .CAPTURE_LATENCY (MEM_CAPTURE_LATENCY)
  ) u_memory (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .mem_clk              (mem_clk),
    .mem_rst_n            (mem_rst_n),
    .mem_capture_clk      (mem_capture_clk),
    .power_rst_n          (power_rst_n),
    .payload_cmd_valid    (payload_cmd_valid_merged),
    .payload_cmd_ready    (payload_cmd_ready_merged),
    .payload_cmd_write    (payload_cmd_write_merged),
    .payload_cmd_address  (payload_cmd_address_merged),
    .payload_cmd_length   (payload_cmd_length_merged),
    .payload_write_valid  (payload_write_valid_merged),
    .payload_write_ready  (payload_write_ready_merged),
    .payload_write_data   (payload_write_data_merged),
    .payload_read_valid   (payload_read_valid_merged),
    .payload_read_data    (payload_read_data_merged),
    .payload_read_error   (payload_read_error_merged),
    .ring_cmd_valid       (ring_cmd_valid),
    .ring_cmd_ready       (ring_cmd_ready),
    .ring_cmd_write       (ring_cmd_write),
    .ring_cmd_address     (ring_cmd_address),
    .ring_cmd_length      (ring_cmd_length),
    .ring_write_valid     (ring_write_valid),
    .ring_write_ready     (ring_write_ready),
    .ring_write_data      (ring_write_data),
    .ring_read_valid      (ring_read_valid),
    .ring_read_data       (ring_read_data),
    .ring_read_error      (ring_read_error),
    .emulator_cmd_valid   (emulator_cmd_valid_merged),
    .emulator_cmd_ready   (emulator_cmd_ready_merged),
    .emulator_cmd_write   (emulator_cmd_write_merged),
    .emulator_cmd_address (emulator_cmd_address_merged),
    .emulator_cmd_length  (emulator_cmd_length_merged),
    .emulator_write_valid (emulator_write_valid_merged),
    .emulator_write_ready (emulator_write_ready_merged),
    .emulator_write_data  (emulator_write_data_merged),
    .emulator_read_valid  (emulator_read_valid_merged),
    .emulator_read_data   (emulator_read_data_merged),
    .emulator_read_error  (emulator_read_error_merged),
    .host_cmd_valid       (host_cmd_valid),
    .host_cmd_ready       (host_cmd_ready),
    .host_cmd_write       (host_cmd_write),
    .host_cmd_address     (host_cmd_address),
    .host_cmd_length      (host_cmd_length),
    .host_write_valid     (host_write_valid),
    .host_write_ready     (host_write_ready),
    .host_write_data      (host_write_data),
    .host_read_valid      (host_read_valid),
    .host_read_data       (host_read_data),
    .host_read_error      (host_read_error),
    .apb_psel             (slave_psel[2]),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr[3:0]),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (slave_prdata[2]),
    .apb_pready           (slave_pready[2]),
    .apb_pslverr          (slave_pslverr[2]),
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

  // Trace taps on the block's port handshakes, in the formats of the trace
  // source table
  logic [9:0]  event_valid;
  logic [31:0] event_data [10];
  logic [7:1]  trigger_event;
  logic        port_down_previous [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port_events
    assign event_valid[p] = response_valid[p];
    assign event_data[p]  = {response[p].code, response[p].completion_valid,
                             response[p].completion.abort_previous,
                             response[p].completion.connection, 1'b0,
                             response[p].completion.handle.id};

    assign event_valid[2 + p] = completion_valid[p] && completion_ready[p];
    assign event_data[2 + p]  = {completion[p].status, completion[p].last,
                                 completion[p].connection, completion[p].first,
                                 completion[p].handle.id};

    assign event_valid[4 + p] = credit_valid[p] && credit_ready[p];
    assign event_data[4 + p]  = {4'h0, credit_connection[p], credit_limit[p]};

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) port_down_previous[p] <= 1'b0;
      else             port_down_previous[p] <= port_down[p];
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_return_events
    assign event_valid[6 + e] = return_valid[e];
    assign event_data[6 + e]  = return_handle[e];
  end

  assign event_valid[8] = reject_valid;
  assign event_data[8]  = {reject_reason, reject_handle[29:0]};
  assign event_valid[9] = refused_valid;
  assign event_data[9]  = {4'h0, refused_connection, 1'b0, refused_window};

  // Trigger conditions 1 to 7 of TRACE_CONTROL (0 is the trigger pin)
  always_comb begin
    trigger_event = '0;
    for (int p = 0; p < PORTS; p++) begin
      trigger_event[1] |= response_valid[p] && response[p].code == RSP_DROP;
      trigger_event[2] |= port_down[p] && !port_down_previous[p];
      trigger_event[3] |= completion_valid[p] && completion_ready[p] &&
                          completion[p].status != CPL_OK;
      trigger_event[4] |= response_valid[p] && response[p].code == RSP_RETRY;
    end
    trigger_event[5] = ring_read_valid && ring_read_error ||
                       emulator_read_valid_merged && emulator_read_error_merged ||
                       host_read_valid && host_read_error;
    trigger_event[6] = reject_valid;
    trigger_event[7] = refused_valid;
  end

  trace_capture u_trace (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .apb_psel        (slave_psel[7]),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[5:0]),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (slave_prdata[7]),
    .apb_pready      (slave_pready[7]),
    .apb_pslverr     (slave_pslverr[7]),
    .event_valid     (event_valid),
    .event_data      (event_data),
    .trigger_event   (trigger_event),
    .trigger_in      (trigger_in),
    .trigger_out     (trigger_out),
    .read_valid      (trace_read_valid),
    .read_ready      (trace_read_ready),
    .read_data_valid (trace_data_valid),
    .read_data       (trace_data)
  );

  // Status LEDs: PLL lock, ready, port 0 up, port 1 up
  assign led[0] = pll_locked;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      led[3:1] <= '0;
    end else begin
      led[1] <= block_ready && !memory_fault;
      led[2] <= !port_down[0];
      led[3] <= !port_down[1];
    end
  end

  // Outputs that the top does not use
  logic unused_outputs;

  assign unused_outputs = ^{rr_consumer[2], reject_handle[31:30], memory_online,
                            payload_read_valid[0], payload_read_data[0], payload_read_error[0],
                            payload_read_valid[1], payload_read_data[1], payload_read_error[1],
                            g_port[0].port_events, g_port[0].port_interrupt,
                            g_port[1].port_events, g_port[1].port_interrupt};

endmodule
