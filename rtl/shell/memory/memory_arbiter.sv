// Four-port memory arbiter

module memory_arbiter #(
  parameter logic [3:0] WIDE_PORTS = 4'b0001
) (
  input  logic        clk,
  input  logic        rst_n,

  // arbiter ports
  input  logic        cmd_valid     [4],
  output logic        cmd_ready     [4],
  input  logic        cmd_write     [4],
  input  logic [24:0] cmd_address   [4],
  input  logic [9:0]  cmd_length    [4],
  input  logic        write_valid   [4],
  output logic        write_ready   [4],
  input  logic [63:0] write_data    [4],
  output logic        read_valid    [4],
  output logic [31:0] read_data,
  output logic        read_error,

  // toward the memory clock domain
  output logic        command_valid,
  input  logic        command_ready,
  output logic [35:0] command_data,
  output logic        entry_valid,
  input  logic        entry_ready,
  output logic [63:0] entry_data,
  input  logic        response_valid,
  output logic        response_ready,
  input  logic [32:0] response_data,

  // status
  input  logic        memory_online,
  output logic        fault,
  output logic [31:0] lost_writes
);

  typedef enum logic [1:0] {
    ARBITER_IDLE,
    ARBITER_DATA,
    ARBITER_DROP
  } arbiter_state_t;

  arbiter_state_t state;
  logic [1:0]     grant;
  logic [1:0]     last_grant;
  logic [35:0]    write_command;
  logic [9:0]     words_left;
  logic           low_full;
  logic [31:0]    low_word;
  logic           was_online;
  logic           recovering;

  // order of commands in flight: port, write, length
  logic        tag_push;
  logic        tag_ready;
  logic [12:0] tag_in;
  logic        tag_valid;
  logic        tag_pop;
  logic [12:0] tag;

  memory_queue #(.WIDTH(13), .DEPTH_LOG2(5)) u_tags (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (tag_push),
    .write_ready (tag_ready),
    .write_data  (tag_in),
    .read_valid  (tag_valid),
    .read_ready  (tag_pop),
    .read_data   (tag)
  );

  // pick the next port in turn
  logic       any_request;
  logic [1:0] winner;

  always_comb begin
    any_request = 1'b0;
    winner      = last_grant;
    for (int k = 4; k >= 1; k--) begin
      if (cmd_valid[2'(last_grant + 2'(k))]) begin
        any_request = 1'b1;
        winner      = 2'(last_grant + 2'(k));
      end
    end
  end

  logic accept_open;
  logic accept;
  logic accept_read;

  assign accept_open = state == ARBITER_IDLE && memory_online && !recovering && tag_ready;
  assign accept      = accept_open && any_request && (cmd_write[winner] || command_ready);
  assign accept_read = accept && !cmd_write[winner];

  always_comb begin
    for (int p = 0; p < 4; p++) cmd_ready[p] = accept && winner == 2'(p);
  end

  // pack write words into two-word entries
  logic        wide;
  logic        absorb;
  logic        last_entry;
  logic [9:0]  entry_words;
  logic        push_open;
  logic        entry_fire;

  assign wide = WIDE_PORTS[grant];

  always_comb begin
    absorb      = 1'b0;
    last_entry  = 1'b0;
    entry_words = 10'd1;
    entry_data  = {32'h0, write_data[grant][31:0]};
    if (wide) begin
      entry_data  = write_data[grant];
      last_entry  = words_left <= 10'd2;
      entry_words = last_entry ? words_left : 10'd2;
    end else if (!low_full && words_left > 10'd1) begin
      absorb = 1'b1;
    end else begin
      entry_data = low_full ? {write_data[grant][31:0], low_word} : {32'h0, write_data[grant][31:0]};
      last_entry = words_left == 10'd1;
    end
  end

  assign push_open   = state == ARBITER_DATA && memory_online && !absorb &&
                       entry_ready && (!last_entry || (command_ready && tag_ready));
  assign entry_valid = state == ARBITER_DATA && memory_online && !absorb && write_valid[grant] &&
                       (!last_entry || (command_ready && tag_ready));
  assign entry_fire  = entry_valid && entry_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_ready[p] = 1'b0;
      if (grant == 2'(p)) begin
        if (state == ARBITER_DATA)      write_ready[p] = (absorb && memory_online) || push_open;
        else if (state == ARBITER_DROP) write_ready[p] = 1'b1;
      end
    end
  end

  // push a read at once, a write after its last entry
  always_comb begin
    command_valid = 1'b0;
    command_data  = {1'b0, cmd_address[winner], cmd_length[winner]};
    tag_push      = 1'b0;
    tag_in        = {winner, 1'b0, cmd_length[winner]};
    if (accept_read) begin
      command_valid = 1'b1;
      tag_push      = 1'b1;
    end else if (entry_fire && last_entry) begin
      command_valid = 1'b1;
      command_data  = write_command;
      tag_push      = 1'b1;
      tag_in        = {grant, 1'b1, write_command[9:0]};
    end
  end

  // command state
  logic [31:0] lost_in_flight;
  logic [31:0] lost_in_queue;

  assign lost_in_flight = (state == ARBITER_DATA && !memory_online) ? 32'(write_command[9:0]) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= ARBITER_IDLE;
      grant         <= '0;
      last_grant    <= 2'd3;
      write_command <= '0;
      words_left    <= '0;
      low_full      <= 1'b0;
      low_word      <= '0;
    end else begin
      case (state)
        ARBITER_IDLE: begin
          if (accept) begin
            grant      <= winner;
            last_grant <= winner;
            if (cmd_write[winner]) begin
              state         <= ARBITER_DATA;
              write_command <= {1'b1, cmd_address[winner], cmd_length[winner]};
              words_left    <= cmd_length[winner];
              low_full      <= 1'b0;
            end
          end
        end

        ARBITER_DATA: begin
          if (!memory_online) begin
            state <= ARBITER_DROP;
          end else if (absorb && write_valid[grant]) begin
            low_word   <= write_data[grant][31:0];
            low_full   <= 1'b1;
            words_left <= words_left - 1'b1;
          end else if (entry_fire) begin
            low_full   <= 1'b0;
            words_left <= words_left - entry_words;
            if (last_entry) state <= ARBITER_IDLE;
          end
        end

        // discard the rest of a write cut by a memory reset
        ARBITER_DROP: begin
          if (write_valid[grant]) begin
            if (words_left <= (wide ? 10'd2 : 10'd1)) state <= ARBITER_IDLE;
            words_left <= words_left - (wide ? 10'd2 : 10'd1);
          end
        end

        default: state <= ARBITER_IDLE;
      endcase
    end
  end

  // deliver responses, or answer them with errors after a memory reset
  logic [9:0] words_done;
  logic       deliver;
  logic       deliver_last;

  // Take no response once the mem side is seen offline. The response FIFO's
  // core side takes the mem reset on the core clock and can still show words
  // for a few cycles after that, and they are answered as lost like every
  // acknowledge still queued at a mem reset.
  assign response_ready = !recovering && memory_online;
  assign deliver        = recovering ? (tag_valid && !tag[10]) :
                                       (response_ready && response_valid && !response_data[32]);
  assign deliver_last   = words_done + 1'b1 == tag[9:0];
  assign tag_pop        = tag_valid && (recovering ? (tag[10] || deliver_last) :
                                        (response_ready && response_valid && (response_data[32] || deliver_last)));
  assign lost_in_queue  = (recovering && tag_valid && tag[10]) ? 32'(tag[9:0]) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_done <= '0;
      for (int p = 0; p < 4; p++) read_valid[p] <= 1'b0;
      read_data  <= '0;
      read_error <= 1'b0;
    end else begin
      if (deliver) words_done <= deliver_last ? '0 : words_done + 1'b1;
      for (int p = 0; p < 4; p++) read_valid[p] <= deliver && tag[12:11] == 2'(p);
      read_data  <= recovering ? '0 : response_data[31:0];
      read_error <= recovering;
    end
  end

  // memory reset bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_online  <= 1'b0;
      recovering  <= 1'b0;
      fault       <= 1'b0;
      lost_writes <= '0;
    end else begin
      was_online  <= memory_online;
      lost_writes <= lost_writes + lost_in_flight + lost_in_queue;
      if (was_online && !memory_online) begin
        recovering <= 1'b1;
        fault      <= 1'b1;
      end else if (recovering && memory_online && !tag_valid && state == ARBITER_IDLE) begin
        recovering <= 1'b0;
      end
    end
  end

endmodule
