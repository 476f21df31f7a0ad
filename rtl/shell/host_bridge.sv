// Host bridge

module host_bridge #(
  parameter int COMMAND_LOG2   = 9,
  parameter int RESPONSE_LOG2  = 9,
  parameter int TIMEOUT_CYCLES = 50_000,
  parameter int QUIET_CYCLES   = 50_000
) (
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic [31:0] usb_data_sample,
  input  logic [3:0]  usb_be_sample,
  input  logic        usb_txe_sample,
  input  logic        usb_rxf_sample,
  output logic [31:0] usb_data_next,
  output logic        usb_drive_next,
  output logic [3:0]  usb_be_next,
  output logic        usb_wr_n_next,
  output logic        usb_rd_n_next,
  output logic        usb_oe_n_next,
  output logic        usb_siwu_n_next,
  output logic        usb_bus_rst_n,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        system_rst_n,
  input  logic        core_reset_request,
  input  logic        mem_reset_request,
  input  logic        usb_reset_request,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [15:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,

  input  logic        register_psel,
  output logic [31:0] register_prdata,
  output logic        register_pready,
  output logic        register_pslverr,

  output logic        memory_cmd_valid,
  input  logic        memory_cmd_ready,
  output logic        memory_cmd_write,
  output logic [24:0] memory_cmd_address,
  output logic [9:0]  memory_cmd_length,
  output logic        memory_write_valid,
  input  logic        memory_write_ready,
  output logic [31:0] memory_write_data,
  input  logic        memory_read_valid,
  input  logic [31:0] memory_read_data,
  input  logic        memory_read_error,

  output logic        trace_read_valid,
  input  logic        trace_read_ready,
  input  logic        trace_data_valid,
  input  logic [35:0] trace_data
);

  localparam int COMMAND_DEPTH  = 1 << COMMAND_LOG2;
  localparam int RESPONSE_DEPTH = 1 << RESPONSE_LOG2;
  localparam int CHUNK_WORDS    = 64;
  localparam int BURST_WORDS    = 64;

  localparam logic [7:0] OP_REGISTER_WRITE = 8'h01;
  localparam logic [7:0] OP_REGISTER_READ  = 8'h02;
  localparam logic [7:0] OP_MEMORY_READ    = 8'h03;
  localparam logic [7:0] OP_MEMORY_WRITE   = 8'h04;
  localparam logic [7:0] OP_TRACE_READ     = 8'h05;

  localparam logic [31:0] ACCESS_ERROR = 32'hBADA_CCE5;

  // FIFO bus on the usb clock
  //
  // The bus follows the 245 synchronous FIFO mode of the FT600Q-FT601Q IC
  // Datasheet (FIFO bus timing, 245 mode read and write cycles).
  // Every pin is registered in its own I/O cell outside the bridge, so the
  // status inputs are seen one cycle late, and the bridge hands each output
  // register the value for the next edge. A read word counts when RD_N and
  // RXF_N were both low at its edge, taken from the registered copies, and
  // RD_N may stay low for an edge after RXF_N rises, which the bridge ignores.
  // A word is written on every other edge only, so that the TXE_N sample of
  // one word is known before the next word is strobed. That gives 200 MB/s of
  // responses.
  //
  // The registers of one I/O cell share its clock enable and reset, so none of
  // them has an enable. Each hold is folded into the next value here, and the
  // bridge keeps its own copies of the strobes.
  //
  // The usb side runs on the reset that the FIFOs apply to their usb sides,
  // and so do the FT601 I/O cells (usb_bus_rst_n). Both usb sides are
  // clocked: the usb reset asserts just after a usb edge, and a core reset
  // reaches them through a chain on the usb clock, so the bus logic and the
  // command FIFO's write port see their inputs change only on usb edges. The
  // bus returns to BUS_IDLE and is released in the instant that the response
  // FIFO's read side enters reset. The two chains may take a core reset one
  // edge apart, which at most drops a word that the bus has read.
  logic bus_rst_n;
  logic command_side_rst_n;
  logic rd_n;
  logic wr_n;
  logic rd_sample;
  logic wr_sample;

  assign usb_bus_rst_n = bus_rst_n;

  // Sample the strobes as the pins carry them
  always_ff @(posedge usb_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      rd_sample <= 1'b1;
      wr_sample <= 1'b1;
    end else begin
      rd_sample <= rd_n;
      wr_sample <= wr_n;
    end
  end

  // Command words toward the core
  logic                  command_push;
  logic                  command_push_ready;
  logic [31:0]           command_word;
  logic [COMMAND_LOG2:0] command_push_level;
  logic                  command_room;

  always_comb begin
    for (int i = 0; i < 4; i++) command_word[8*i +: 8] = usb_be_sample[i] ? usb_data_sample[8*i +: 8] : 8'h00;
  end

  assign command_push = !rd_sample && !usb_rxf_sample;

  // Register the room flag to keep the level arithmetic off the bus state
  // path. Up to four more words can arrive after it clears, one more than
  // with a direct flag, so the limit is one word lower.
  always_ff @(posedge usb_clk or negedge command_side_rst_n) begin
    if (!command_side_rst_n) command_room <= 1'b0;
    else                     command_room <= command_push_ready &&
                                             command_push_level <= (COMMAND_LOG2 + 1)'(COMMAND_DEPTH - 5);
  end

  // Response words toward the host
  logic        response_pop_valid;
  logic        response_pop;
  logic [31:0] response_pop_word;
  logic        staged;
  logic [31:0] staged_word;
  logic        strobe;
  logic        written;

  assign written      = !wr_sample && !usb_txe_sample;
  assign response_pop = response_pop_valid && (!staged || written);

  // Bus direction
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_READ_ENABLE,
    BUS_READ,
    BUS_WRITE,
    BUS_TURN
  } bus_state_t;

  bus_state_t bus_state;
  bus_state_t bus_next;
  logic [6:0] burst;
  logic [6:0] burst_next;
  logic       strobe_next;
  logic       read_wanted;
  logic       write_wanted;

  assign read_wanted  = !usb_rxf_sample && command_room;
  assign write_wanted = staged || response_pop_valid;

  always_comb begin
    bus_next      = bus_state;
    burst_next    = burst;
    usb_wr_n_next = 1'b1;
    strobe_next   = 1'b0;

    case (bus_state)
      BUS_IDLE: begin
        burst_next = '0;
        if (write_wanted && !usb_txe_sample) bus_next = BUS_WRITE;
        else if (read_wanted)                bus_next = BUS_READ_ENABLE;
      end

      BUS_READ_ENABLE: bus_next = BUS_READ;

      BUS_READ: begin
        if (command_push) burst_next = burst + 1'b1;
        // give the bus up after a burst when a response waits
        if (!read_wanted || (write_wanted && burst >= 7'(BURST_WORDS))) bus_next = BUS_TURN;
      end

      BUS_WRITE: begin
        // strobe a word only when the previous strobe's result is known
        if (!strobe) begin
          if (!write_wanted || read_wanted && (usb_txe_sample || burst >= 7'(BURST_WORDS))) begin
            bus_next = BUS_TURN;
          end else if (staged && !written || response_pop) begin
            strobe_next   = 1'b1;
            usb_wr_n_next = 1'b0;
            burst_next    = burst + 1'b1;
          end
        end
      end

      default: bus_next = BUS_IDLE;
    endcase
  end

  // Decode the bus enable and the read strobes from the next state alone, so
  // that no state code, used or not, can leave the FPGA driving the bus while
  // OE_N is low.
  assign usb_drive_next = bus_next == BUS_WRITE;
  assign usb_oe_n_next  = !(bus_next == BUS_READ_ENABLE || bus_next == BUS_READ);
  assign usb_rd_n_next  = bus_next != BUS_READ;

  always_ff @(posedge usb_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      bus_state   <= BUS_IDLE;
      burst       <= '0;
      rd_n        <= 1'b1;
      wr_n        <= 1'b1;
      strobe      <= 1'b0;
      staged      <= 1'b0;
      staged_word <= '0;
    end else begin
      // stage the next response word once the last one is written
      if (response_pop) begin
        staged      <= 1'b1;
        staged_word <= response_pop_word;
      end else if (written) begin
        staged <= 1'b0;
      end

      bus_state <= bus_next;
      burst     <= burst_next;
      rd_n      <= usb_rd_n_next;
      wr_n      <= usb_wr_n_next;
      strobe    <= strobe_next;
    end
  end

  // Present the word that is staged, or the one staged this cycle
  assign usb_data_next   = response_pop ? response_pop_word : staged_word;
  assign usb_be_next     = 4'hF;
  assign usb_siwu_n_next = 1'b1;

  // Cross commands to the core and responses back

  logic                  command_valid;
  logic                  command_ready;
  logic [31:0]           command_data;
  logic [COMMAND_LOG2:0] command_level;

  // The parser must not take the usb reset, whose effect on a command in
  // progress is its own, so the core sides take it on the core clock.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .WIDTH              (32),
    .DEPTH_LOG2         (COMMAND_LOG2),
    .WRITE_SIDE_CLOCKED (1'b1),
    .READ_SIDE_CLOCKED  (1'b1)
  ) u_command_fifo (
    .write_clk        (usb_clk),
    .write_rst_n      (usb_rst_n),
    .write_valid      (command_push),
    .write_ready      (command_push_ready),
    .write_data       (command_word),
    .write_level      (command_push_level),
    .write_side_rst_n (command_side_rst_n),
    .read_clk         (core_clk),
    .read_rst_n       (core_rst_n),
    .read_valid       (command_valid),
    .read_ready       (command_ready),
    .read_data        (command_data),
    .read_level       (command_level),
    .read_side_rst_n  ()
  );

  logic                   response_valid;
  logic                   response_ready;
  logic [31:0]            response_data;
  logic [RESPONSE_LOG2:0] response_level;
  logic [RESPONSE_LOG2:0] response_pop_level;

  cdc_fifo #(
    .WIDTH              (32),
    .DEPTH_LOG2         (RESPONSE_LOG2),
    .WRITE_SIDE_CLOCKED (1'b1),
    .READ_SIDE_CLOCKED  (1'b1)
  ) u_response_fifo (
    .write_clk        (core_clk),
    .write_rst_n      (core_rst_n),
    .write_valid      (response_valid),
    .write_ready      (response_ready),
    .write_data       (response_data),
    .write_level      (response_level),
    .write_side_rst_n (),
    .read_clk         (usb_clk),
    .read_rst_n       (usb_rst_n),
    .read_valid       (response_pop_valid),
    .read_ready       (response_pop),
    .read_data        (response_pop_word),
    .read_level       (response_pop_level),
    .read_side_rst_n  (bus_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The usb reset reaches the core side as a drop of the command in progress.
  // It is sampled inverted, so that the first cycles after a core reset read
  // "not in reset", and through a synchronizer rather than a reset, so that
  // the parser sees it change only on a core edge.
  //
  // A usb reset requested through RESET_CONTROL asserts a few core cycles
  // after its write, so the drop starts with the request instead. The words
  // behind that write are then taken and thrown away, as the reset would
  // flush them.
  logic link_in_reset;
  logic cut;
  logic dropping;

  cell_sync u_link_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (!usb_rst_n),
    .q     (link_in_reset)
  );

  // Hold the drop until the parser is back in IDLE, because a usb pulse is
  // shorter than the zero fill of a 64-word chunk or an arbiter wait.
  assign dropping = link_in_reset || usb_reset_request || cut;

  // Bring the FT601 flag as the bus samples it to the core clock. The chain
  // clears to a waiting word, so no quiet time runs until it has the pin.
  logic rxf_idle;

  cell_sync u_rxf_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (usb_rxf_sample),
    .q     (rxf_idle)
  );

  // Command decoder on the core clock

  typedef enum logic [4:0] {
    IDLE,
    REGISTER_DATA,
    REGISTER_SETUP,
    REGISTER_ACCESS,
    RESPOND,
    READ_ADDRESS,
    READ_ISSUE,
    READ_FILL,
    READ_DRAIN,
    WRITE_ADDRESS,
    WRITE_ISSUE,
    WRITE_STREAM,
    WRITE_SKIP,
    TRACE_REQUEST,
    TRACE_WAIT,
    TRACE_LOW,
    TRACE_HIGH
  } command_state_t;

  command_state_t state;
  logic [15:0]    field;
  logic [15:0]    words_left;
  logic [24:0]    word_address;
  logic [6:0]     chunk_left;
  logic [31:0]    answer;
  logic [35:0]    entry;
  logic           presented;
  logic           reads_unwanted;
  logic           command_failed;
  logic [RESPONSE_LOG2:0] outstanding;
  logic [9:0]     tokens;

  // Size the next memory command to 64 words within one 2 KB page
  logic [6:0] chunk;

  always_comb begin
    logic [9:0]  to_page_end;
    logic [15:0] limit;
    to_page_end = 10'd512 - 10'(word_address[8:0]);
    limit = words_left;
    if (limit > 16'(CHUNK_WORDS)) limit = 16'(CHUNK_WORDS);
    if (limit > 16'(to_page_end)) limit = 16'(to_page_end);
    chunk = 7'(limit);
  end

  // Pace reads with a token bucket: 3 tokens a cycle against 10 a word is
  // 0.3 words per 50 MHz cycle, 60 MB/s. The bucket holds one full chunk.
  localparam logic [9:0] TOKEN_GAIN = 10'd3;
  localparam logic [9:0] TOKEN_LIMIT = 10'(CHUNK_WORDS * 10);

  logic [9:0] chunk_cost;
  logic       read_paced;
  logic       read_room;

  assign chunk_cost = {chunk, 3'b000} + {2'b00, chunk, 1'b0};
  assign read_paced = tokens >= chunk_cost;
  assign read_room  = (RESPONSE_LOG2 + 1)'(RESPONSE_DEPTH) - response_level - outstanding >=
                      (RESPONSE_LOG2 + 1)'(chunk);

  // Time-out and quiet counts
  //
  // Each count starts at 2^WIDTH less its length, so that its top bit is the
  // registered flag for the end and no compare sits behind the counter.
  localparam int TIMEOUT_WIDTH = $clog2(TIMEOUT_CYCLES + 1);
  localparam int QUIET_WIDTH   = $clog2(QUIET_CYCLES + 1);

  localparam logic [TIMEOUT_WIDTH:0] TIMEOUT_START =
    (TIMEOUT_WIDTH + 1)'((1 << TIMEOUT_WIDTH) - TIMEOUT_CYCLES);
  localparam logic [QUIET_WIDTH:0] QUIET_START =
    (QUIET_WIDTH + 1)'((1 << QUIET_WIDTH) - QUIET_CYCLES);

  logic [TIMEOUT_WIDTH:0] timeout_count;
  logic [QUIET_WIDTH:0]   quiet_count;
  logic                   timed_out;
  logic                   quiet_done;
  logic                   waiting;
  logic                   timeout_drop;
  logic                   discarding;
  logic                   parsing;
  logic                   word_taken;
  logic [COMMAND_LOG2:0]  level_seen;
  logic                   level_moved;

  assign timed_out  = timeout_count[TIMEOUT_WIDTH];
  assign quiet_done = quiet_count[QUIET_WIDTH];

  // the states that wait for a further word of a started command
  assign waiting = state == REGISTER_DATA || state == READ_ADDRESS || state == WRITE_ADDRESS ||
                   state == WRITE_ISSUE && !presented;

  assign timeout_drop = waiting && timed_out;
  assign parsing      = !dropping && (!discarding || quiet_done);
  assign word_taken   = command_valid && command_ready;

  // Never wait on the arbiter while RESET_CONTROL holds the mem reset,
  // because the command that releases it may be queued behind this one. A
  // read chunk is answered with zeros in order, after the words that earlier
  // chunks still owe, and a write chunk's words are taken and dropped once
  // they have all arrived. A chunk presented then is withdrawn first.
  //
  // Judge by the request, not by the controller's online flag, which falls
  // a few cycles after the write that sets the bit and rises several cycles
  // after the write that clears it. Once the bit is clear, every chunk waits
  // for the arbiter.
  logic fill_start;
  logic fill_word;
  logic skip_start;
  logic memory_failed;

  assign fill_start = state == READ_ISSUE && !presented && !dropping && mem_reset_request;
  assign fill_word  = state == READ_FILL && outstanding == '0 && !memory_read_valid && !dropping;
  assign skip_start = state == WRITE_ISSUE && !presented && !dropping && !timed_out && mem_reset_request &&
                      command_level >= (COMMAND_LOG2 + 1)'(chunk);

  assign memory_failed = memory_read_valid && memory_read_error || fill_start || skip_start;

  // Decoder outputs
  assign apb_psel    = state == REGISTER_SETUP || state == REGISTER_ACCESS;
  assign apb_penable = state == REGISTER_ACCESS;

  assign memory_cmd_valid   = presented;
  assign memory_cmd_write   = state == WRITE_ISSUE;
  assign memory_cmd_address = word_address;
  assign memory_cmd_length  = 10'(chunk);

  // During a drop the write words still owed are sent as zeros.
  assign memory_write_valid = state == WRITE_STREAM && (dropping || command_valid);
  assign memory_write_data  = dropping ? '0 : command_data;

  assign trace_read_valid = state == TRACE_REQUEST && !dropping;

  always_comb begin
    command_ready = 1'b0;
    case (state)
      IDLE, REGISTER_DATA, READ_ADDRESS, WRITE_ADDRESS: command_ready = 1'b1;
      WRITE_STREAM: command_ready = memory_write_ready && !dropping;
      WRITE_SKIP:   command_ready = !dropping;
      default: ;
    endcase
  end

  // Response words: read data first, it has no back-pressure
  always_comb begin
    response_valid = 1'b0;
    response_data  = answer;
    if (memory_read_valid) begin
      response_valid = !reads_unwanted;
      response_data  = memory_read_data;
    end else if (!dropping) begin
      case (state)
        RESPOND:    response_valid = 1'b1;
        READ_FILL:  begin response_valid = fill_word; response_data = '0; end
        TRACE_LOW:  begin response_valid = 1'b1; response_data = entry[31:0]; end
        TRACE_HIGH: begin response_valid = 1'b1; response_data = {28'h0, entry[35:32]}; end
        default: ;
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state          <= IDLE;
      field          <= '0;
      words_left     <= '0;
      word_address   <= '0;
      chunk_left     <= '0;
      answer         <= '0;
      entry          <= '0;
      presented      <= 1'b0;
      reads_unwanted <= 1'b0;
      command_failed <= 1'b0;
      cut            <= 1'b0;
      apb_pwrite     <= 1'b0;
      apb_paddr      <= '0;
      apb_pwdata     <= '0;
    end else begin
      if (state == IDLE)      cut <= 1'b0;
      else if (link_in_reset) cut <= 1'b1;

      // drop the read words still owed to a dropped command
      if (state == IDLE) reads_unwanted <= 1'b0;
      else if (dropping && (state == READ_ISSUE || state == READ_FILL || state == READ_DRAIN)) begin
        reads_unwanted <= 1'b1;
      end

      // note a memory command that failed, once per command
      if (state == IDLE)      command_failed <= 1'b0;
      else if (memory_failed) command_failed <= 1'b1;

      case (state)
        IDLE: begin
          if (command_valid && parsing) begin
            field <= command_data[15:0];
            case (command_data[31:24])
              OP_REGISTER_WRITE: begin
                apb_paddr  <= command_data[15:0];
                apb_pwrite <= 1'b1;
                state      <= REGISTER_DATA;
              end
              OP_REGISTER_READ: begin
                apb_paddr  <= command_data[15:0];
                apb_pwrite <= 1'b0;
                state      <= REGISTER_SETUP;
              end
              OP_MEMORY_READ:  state <= READ_ADDRESS;
              OP_MEMORY_WRITE: state <= WRITE_ADDRESS;
              OP_TRACE_READ: begin
                words_left <= command_data[15:0];
                state      <= command_data[15:0] == '0 ? IDLE : TRACE_REQUEST;
              end
              default: ;
            endcase
          end
        end

        // register access
        REGISTER_DATA: begin
          if (dropping || timed_out) begin
            state <= IDLE;
          end else if (command_valid) begin
            apb_pwdata <= command_data;
            state      <= REGISTER_SETUP;
          end
        end

        REGISTER_SETUP: state <= REGISTER_ACCESS;

        REGISTER_ACCESS: begin
          if (apb_pready) begin
            answer <= apb_pslverr ? ACCESS_ERROR : apb_prdata;
            state  <= apb_pwrite || dropping ? IDLE : RESPOND;
          end
        end

        RESPOND: begin
          if (dropping || response_ready) state <= IDLE;
        end

        // memory read
        READ_ADDRESS: begin
          if (dropping || timed_out) begin
            state <= IDLE;
          end else if (command_valid) begin
            words_left   <= field;
            word_address <= command_data[26:2];
            state        <= field == '0 ? IDLE : READ_ISSUE;
          end
        end

        READ_ISSUE: begin
          if (presented) begin
            if (memory_cmd_ready) begin
              presented    <= 1'b0;
              words_left   <= words_left - 16'(chunk);
              word_address <= word_address + 25'(chunk);
              if (words_left == 16'(chunk) || dropping) state <= READ_DRAIN;
            end else if (mem_reset_request) begin
              presented <= 1'b0;
            end
          end else if (dropping) begin
            state <= READ_DRAIN;
          end else if (fill_start) begin
            chunk_left <= chunk;
            state      <= READ_FILL;
          end else if (read_paced && read_room) begin
            presented <= 1'b1;
          end
        end

        READ_FILL: begin
          if (dropping) begin
            state <= READ_DRAIN;
          end else if (fill_word && response_ready) begin
            chunk_left <= chunk_left - 1'b1;
            if (chunk_left == 7'd1) begin
              words_left   <= words_left - 16'(chunk);
              word_address <= word_address + 25'(chunk);
              state        <= words_left == 16'(chunk) ? IDLE : READ_ISSUE;
            end
          end
        end

        READ_DRAIN: begin
          if (outstanding == '0) state <= IDLE;
        end

        // memory write
        WRITE_ADDRESS: begin
          if (dropping || timed_out) begin
            state <= IDLE;
          end else if (command_valid) begin
            words_left   <= field;
            word_address <= command_data[26:2];
            state        <= field == '0 ? IDLE : WRITE_ISSUE;
          end
        end

        WRITE_ISSUE: begin
          // issue a write only once all its words have arrived
          if (presented) begin
            if (memory_cmd_ready) begin
              presented  <= 1'b0;
              chunk_left <= chunk;
              state      <= WRITE_STREAM;
            end else if (mem_reset_request) begin
              presented <= 1'b0;
            end
          end else if (dropping || timed_out) begin
            state <= IDLE;
          end else if (skip_start) begin
            chunk_left <= chunk;
            state      <= WRITE_SKIP;
          end else if (command_level >= (COMMAND_LOG2 + 1)'(chunk)) begin
            presented <= 1'b1;
          end
        end

        WRITE_STREAM: begin
          if (memory_write_valid && memory_write_ready) begin
            chunk_left   <= chunk_left - 1'b1;
            words_left   <= words_left - 1'b1;
            word_address <= word_address + 1'b1;
            if (chunk_left == 7'd1) begin
              state <= words_left == 16'd1 || dropping ? IDLE : WRITE_ISSUE;
            end
          end
        end

        // The words wait in the command FIFO, which a usb reset flushes, so a
        // drop ends the command at once.
        WRITE_SKIP: begin
          if (dropping) begin
            state <= IDLE;
          end else if (command_valid) begin
            chunk_left   <= chunk_left - 1'b1;
            words_left   <= words_left - 1'b1;
            word_address <= word_address + 1'b1;
            if (chunk_left == 7'd1) state <= words_left == 16'd1 ? IDLE : WRITE_ISSUE;
          end
        end

        // trace upload
        TRACE_REQUEST: begin
          if (dropping) begin
            state <= IDLE;
          end else if (trace_read_ready) begin
            state <= TRACE_WAIT;
          end
        end

        TRACE_WAIT: begin
          if (trace_data_valid) begin
            entry <= trace_data;
            state <= dropping ? IDLE : TRACE_LOW;
          end
        end

        TRACE_LOW: begin
          if (dropping) state <= IDLE;
          else if (response_ready && !memory_read_valid) state <= TRACE_HIGH;
        end

        TRACE_HIGH: begin
          if (dropping) begin
            state <= IDLE;
          end else if (response_ready && !memory_read_valid) begin
            words_left <= words_left - 1'b1;
            state      <= words_left == 16'd1 ? IDLE : TRACE_REQUEST;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Count read words owed by the arbiter and the pacing tokens
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outstanding <= '0;
      tokens      <= TOKEN_LIMIT;
    end else begin
      outstanding <= outstanding
                   + (state == READ_ISSUE && presented && memory_cmd_ready ? (RESPONSE_LOG2 + 1)'(chunk) : '0)
                   - (RESPONSE_LOG2 + 1)'(memory_read_valid);

      if (state == READ_ISSUE && presented && memory_cmd_ready) begin
        tokens <= tokens - chunk_cost + TOKEN_GAIN;
      end else begin
        tokens <= tokens >= TOKEN_LIMIT - TOKEN_GAIN ? TOKEN_LIMIT : tokens + TOKEN_GAIN;
      end
    end
  end

  // Time-out, quiet time and discard
  //
  // A chunk's words stay in the command FIFO until all have come, so a rise
  // of its level also restarts the time-out of a write waiting in WRITE_ISSUE.
  // Every reset of the parser's own leaves it discarding.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timeout_count <= TIMEOUT_START;
      quiet_count   <= QUIET_START;
      discarding    <= 1'b1;
      level_seen    <= '0;
      level_moved   <= 1'b0;
    end else begin
      level_seen  <= command_level;
      level_moved <= command_level != level_seen;

      if (!waiting || word_taken || level_moved) begin
        timeout_count <= TIMEOUT_START;
      end else if (rxf_idle) begin
        timeout_count <= timeout_count + 1'b1;
      end

      if (discarding && state == IDLE && !dropping && !command_valid && rxf_idle) begin
        quiet_count <= quiet_count + 1'b1;
      end else begin
        quiet_count <= QUIET_START;
      end

      if (dropping || timeout_drop) discarding <= 1'b1;
      else if (quiet_done)          discarding <= 1'b0;
    end
  end

  // Bridge events
  //
  // A usb reset cuts the command in progress unless it is a register write
  // that has already reached the bus, which always completes.
  logic command_event;
  logic error_event;
  logic dropped_event;
  logic dropping_seen;
  logic opcode_defined;
  logic command_cut;

  assign opcode_defined = command_data[31:24] >= OP_REGISTER_WRITE &&
                          command_data[31:24] <= OP_TRACE_READ;
  assign command_cut    = state != IDLE &&
                          !(apb_pwrite && (state == REGISTER_SETUP || state == REGISTER_ACCESS));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_event <= 1'b0;
      error_event   <= 1'b0;
      dropped_event <= 1'b0;
      dropping_seen <= 1'b1;
    end else begin
      dropping_seen <= dropping;
      command_event <= state == IDLE && command_valid && parsing && opcode_defined;
      error_event   <= state == REGISTER_ACCESS && apb_pready && apb_pslverr ||
                       memory_failed && !command_failed;
      dropped_event <= state == IDLE && command_valid && parsing && !opcode_defined ||
                       timeout_drop ||
                       dropping && !dropping_seen && command_cut;
    end
  end

  // Bridge registers, cleared only by the power reset
  //
  // The core reset clears the event flops at once rather than on an edge, so
  // events and register writes are ignored while a core reset is requested.
  // The request rises on the edge that starts the reset.
  localparam logic [5:0] ADDRESS_COMMANDS    = 6'h20;
  localparam logic [5:0] ADDRESS_ERRORS      = 6'h24;
  localparam logic [5:0] ADDRESS_DROPPED     = 6'h28;
  localparam logic [5:0] ADDRESS_CORE_RESETS = 6'h2C;
  localparam logic [5:0] ADDRESS_SCRATCH     = 6'h30;

  logic [31:0] commands;
  logic [31:0] errors;
  logic [31:0] dropped;
  logic [31:0] core_resets;
  logic [31:0] scratch;
  logic        request_seen;
  logic        core_running;
  logic        scratch_write;

  assign core_running  = !core_reset_request;
  assign scratch_write = register_psel && apb_penable && apb_pwrite && apb_paddr[5:0] == ADDRESS_SCRATCH;

  always_ff @(posedge core_clk or negedge system_rst_n) begin
    if (!system_rst_n) begin
      commands     <= '0;
      errors       <= '0;
      dropped      <= '0;
      core_resets  <= '0;
      scratch      <= '0;
      request_seen <= 1'b0;
    end else begin
      if (core_running && command_event) commands <= commands + 1'b1;
      if (core_running && error_event)   errors   <= errors + 1'b1;
      if (core_running && dropped_event) dropped  <= dropped + 1'b1;

      // count each core reset requested through RESET_CONTROL
      request_seen <= core_reset_request;
      if (core_reset_request && !request_seen) core_resets <= core_resets + 1'b1;

      if (core_running && scratch_write) scratch <= apb_pwdata;
    end
  end

  always_comb begin
    register_prdata  = '0;
    register_pslverr = 1'b0;
    case (apb_paddr[5:0])
      ADDRESS_COMMANDS:    register_prdata = commands;
      ADDRESS_ERRORS:      register_prdata = errors;
      ADDRESS_DROPPED:     register_prdata = dropped;
      ADDRESS_CORE_RESETS: register_prdata = core_resets;
      ADDRESS_SCRATCH:     register_prdata = scratch;
      default:             register_pslverr = register_psel && apb_penable;
    endcase
  end

  assign register_pready = 1'b1;

  logic unused_signals;

  assign unused_signals = ^{response_pop_level};

endmodule
