// Receive link monitor

module link_monitor #(
  parameter int TIMEOUT = 800
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic rx_toggle,
  input  logic rx_in_reset,
  input  logic busy,
  input  logic abort_done,
  output logic stopping,
  output logic port_down,
  output logic link_up
);

  typedef enum logic [1:0] {
    UP,
    DRAIN,
    DOWN
  } state_t;

  state_t      state;
  logic        toggle;
  logic        toggle_last;
  logic [9:0]  quiet;
  logic        alive;

  cell_sync u_toggle (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_toggle),
    .q     (toggle)
  );

  assign alive     = quiet < 10'(TIMEOUT);
  assign stopping  = state != UP;
  assign link_up   = state == UP;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state       <= UP;
      toggle_last <= 1'b0;
      quiet       <= '0;
      port_down   <= 1'b0;
    end else begin
      // count core cycles since the last receive clock toggle
      toggle_last <= toggle;
      if (toggle != toggle_last) quiet <= '0;
      else if (alive) quiet <= quiet + 1'b1;

      case (state)
        UP: if (!alive || rx_in_reset) state <= DRAIN;

        // finish the frame in hand before reporting the port down
        DRAIN: begin
          if (!busy) begin
            state     <= DOWN;
            port_down <= 1'b1;
          end
        end

        DOWN: begin
          if (abort_done && alive && !rx_in_reset) begin
            state     <= UP;
            port_down <= 1'b0;
          end
        end

        default: state <= UP;
      endcase
    end
  end

endmodule
