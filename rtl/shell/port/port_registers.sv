// Port registers

module port_registers (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [5:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        link_up,
  input  logic        port_down,
  input  logic        abort_done,

  input  logic        frame_taken,
  input  logic        crc_error,
  input  logic        overflow,
  input  logic        down_drop,
  input  logic        bad_header,
  input  logic        credit_frame,

  output logic        mdio_start,
  output logic        mdio_read,
  output logic [4:0]  mdio_phy,
  output logic [4:0]  mdio_register,
  output logic [15:0] mdio_write_data,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data
);

  localparam logic [5:0] LINK             = 6'h00;
  localparam logic [5:0] RX_FRAMES        = 6'h04;
  localparam logic [5:0] RX_CRC_ERRORS    = 6'h08;
  localparam logic [5:0] RX_OVERFLOW      = 6'h0C;
  localparam logic [5:0] RX_DOWN_DROPS    = 6'h10;
  localparam logic [5:0] RX_BAD_HEADER    = 6'h14;
  localparam logic [5:0] TX_CREDIT_FRAMES = 6'h18;
  localparam logic [5:0] MDIO_COMMAND     = 6'h1C;
  localparam logic [5:0] MDIO_DATA        = 6'h20;

  logic [31:0] rx_frames;
  logic [31:0] rx_crc_errors;
  logic [31:0] rx_overflow;
  logic [31:0] rx_down_drops;
  logic [31:0] rx_bad_header;
  logic [31:0] tx_credit_frames;
  logic [30:0] mdio_command;
  logic        write_access;

  assign apb_pready   = 1'b1;
  assign apb_pslverr  = apb_psel && apb_penable && apb_paddr > MDIO_DATA;
  assign write_access = apb_psel && apb_penable && apb_pwrite;

  assign mdio_read       = mdio_command[30];
  assign mdio_phy        = mdio_command[29:25];
  assign mdio_register   = mdio_command[24:20];
  assign mdio_write_data = mdio_command[15:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_frames        <= '0;
      rx_crc_errors    <= '0;
      rx_overflow      <= '0;
      rx_down_drops    <= '0;
      rx_bad_header    <= '0;
      tx_credit_frames <= '0;
      mdio_command     <= '0;
      mdio_start       <= 1'b0;
      apb_prdata       <= '0;
    end else begin
      // count events
      rx_frames        <= rx_frames + {31'd0, frame_taken};
      rx_crc_errors    <= rx_crc_errors + {31'd0, crc_error};
      rx_overflow      <= rx_overflow + {31'd0, overflow};
      rx_down_drops    <= rx_down_drops + {31'd0, down_drop};
      rx_bad_header    <= rx_bad_header + {31'd0, bad_header};
      tx_credit_frames <= tx_credit_frames + {31'd0, credit_frame};

      // A command written while the master is busy is ignored whole.
      mdio_start <= 1'b0;
      if (write_access && apb_paddr == MDIO_COMMAND && !mdio_busy && !mdio_start) begin
        mdio_command <= apb_pwdata[30:0];
        mdio_start   <= apb_pwdata[31];
      end

      // latch read data in the setup phase
      if (apb_psel && !apb_penable && !apb_pwrite) begin
        case (apb_paddr)
          LINK:             apb_prdata <= {29'd0, abort_done, port_down, link_up};
          RX_FRAMES:        apb_prdata <= rx_frames;
          RX_CRC_ERRORS:    apb_prdata <= rx_crc_errors;
          RX_OVERFLOW:      apb_prdata <= rx_overflow;
          RX_DOWN_DROPS:    apb_prdata <= rx_down_drops;
          RX_BAD_HEADER:    apb_prdata <= rx_bad_header;
          TX_CREDIT_FRAMES: apb_prdata <= tx_credit_frames;
          MDIO_COMMAND:     apb_prdata <= {mdio_busy || mdio_start, mdio_command};
          MDIO_DATA:        apb_prdata <= {16'd0, mdio_read_data};
          default:          apb_prdata <= '0;
        endcase
      end
    end
  end

endmodule
