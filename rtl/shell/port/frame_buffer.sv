// Receive frame buffer

module frame_buffer
  import gige_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        frame_good,
  output logic        overflow,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        rx_in_reset,
  output logic        flushed,
  output logic        frame_ready,
  output logic [11:0] frame_bytes,
  input  logic        read_enable,
  input  logic [8:0]  read_offset,
  output logic [63:0] read_data,
  input  logic        frame_done
);

  // Shared reset

  logic both_rst_n;
  logic rx_local_rst_n;
  logic core_local_rst_n;
  logic rx_peer_ready;
  logic core_peer_ready;

  assign both_rst_n = rx_rst_n & core_rst_n;

  // Either reset clears both sides, and each side waits for the other to be
  // released, so a reset of one side never republishes old frames.
  reset_sync u_rx_reset (
    .clk         (rx_clk),
    .async_rst_n (both_rst_n),
    .sync_rst_n  (rx_local_rst_n)
  );

  // The frame dispatch runs through a receive reset, so the core side takes
  // that reset on its own clock and only the core reset clears it at once,
  // as a clocked side of cdc_fifo does. It is in reset before the write
  // pointer that the receive reset clears can reach its registers.
  //
  // The receive reset is sampled inverted, so that the first cycles after a
  // core reset read "not in reset", and the link monitor takes it too.
  cell_sync u_rx_reset_seen (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (!rx_rst_n),
    .q     (rx_in_reset)
  );

  reset_sync #(.STAGES(3)) u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n & !rx_in_reset),
    .sync_rst_n  (core_local_rst_n)
  );

  logic rx_up;
  logic core_up;

  always_ff @(posedge rx_clk or negedge rx_local_rst_n) begin
    if (!rx_local_rst_n) rx_up <= 1'b0;
    else                 rx_up <= 1'b1;
  end

  always_ff @(posedge core_clk or negedge core_local_rst_n) begin
    if (!core_local_rst_n) core_up <= 1'b0;
    else                   core_up <= 1'b1;
  end

  cell_sync u_rx_peer (
    .clk   (rx_clk),
    .rst_n (rx_local_rst_n),
    .d     (core_up),
    .q     (rx_peer_ready)
  );

  cell_sync u_core_peer (
    .clk   (core_clk),
    .rst_n (core_local_rst_n),
    .d     (rx_up),
    .q     (core_peer_ready)
  );

  // Gray-coded pointers between the sides

  logic [9:0] write_gray;
  logic [9:0] read_gray;

  // Frame RAM

  logic        ram_write;
  logic [8:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic        ram_read;
  logic [8:0]  ram_read_address;
  logic [63:0] memory [512];

  always_ff @(posedge rx_clk) begin
    if (ram_write) memory[ram_write_address] <= ram_write_data;
  end

  always_ff @(posedge core_clk) begin
    if (ram_read) read_data <= memory[ram_read_address];
  end

  // Receive side

  logic [9:0]  read_gray_rx;
  logic [9:0]  read_pointer_rx;

  cell_sync #(.WIDTH(10)) u_read_gray (
    .clk   (rx_clk),
    .rst_n (rx_local_rst_n),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  // Pack bytes into words
  //
  // The packer and the writer are separate stages so that the lane decode
  // and the space check never share a cycle. The lane is kept one-hot.
  logic [7:0]  lane;
  logic [63:0] word;
  logic [63:0] word_next;
  logic [11:0] byte_count;
  logic        packing;
  logic        pack_start;
  logic        pack_word;
  logic        pack_end;
  logic        pack_partial;
  logic        pack_good;
  logic [63:0] pack_data;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_next[i*8 +: 8] = lane[i] ? byte_data : word[i*8 +: 8];
    end
  end

  always_ff @(posedge rx_clk or negedge rx_local_rst_n) begin
    if (!rx_local_rst_n) begin
      lane         <= 8'd1;
      word         <= '0;
      byte_count   <= '0;
      packing      <= 1'b0;
      pack_start   <= 1'b0;
      pack_word    <= 1'b0;
      pack_end     <= 1'b0;
      pack_partial <= 1'b0;
      pack_good    <= 1'b0;
      pack_data    <= '0;
    end else begin
      pack_start   <= byte_valid && frame_start;
      pack_word    <= byte_valid && !frame_start && packing && lane[7];
      pack_end     <= frame_end && packing;
      pack_partial <= !lane[0];
      pack_good    <= frame_good;

      // start two bytes into the word so that the transport header and the
      // payload land on word boundaries
      if (byte_valid && frame_start) begin
        packing     <= rx_peer_ready;
        lane        <= 8'd8;
        byte_count  <= 12'd1;
        word[23:16] <= byte_data;
      end else if (byte_valid && packing) begin
        word <= word_next;
        lane <= {lane[6:0], lane[7]};
        if (byte_count != 12'hFFF) byte_count <= byte_count + 1'b1;
      end

      // The last part word takes whatever is on the byte input in its unused
      // lane, which is the last byte again.
      if ((byte_valid && lane[7]) || frame_end) pack_data <= word_next;

      if (frame_end) packing <= 1'b0;
    end
  end

  // Write words and commit frames

  logic [9:0]  write_pointer;
  logic [9:0]  write_published;
  logic [8:0]  frame_base;
  logic [9:0]  position;
  logic [9:0]  frame_size;
  logic [11:0] frame_length;
  logic        dropping;
  logic        closing;
  logic        space;
  logic        store;

  assign store = (pack_word || (pack_end && pack_partial && pack_good)) && space && !dropping;

  always_ff @(posedge rx_clk or negedge rx_local_rst_n) begin
    if (!rx_local_rst_n) begin
      write_pointer     <= '0;
      write_published   <= '0;
      write_gray        <= '0;
      frame_base        <= '0;
      position          <= '0;
      frame_size        <= '0;
      frame_length      <= '0;
      read_pointer_rx   <= '0;
      dropping          <= 1'b0;
      closing           <= 1'b0;
      ram_write         <= 1'b0;
      overflow          <= 1'b0;
      space             <= 1'b0;
    end else begin
      ram_write <= 1'b0;
      overflow  <= 1'b0;
      closing   <= 1'b0;

      read_pointer_rx <= gray_decode(read_gray_rx);

      // The space flag is a cycle old and the position moves by at most one
      // word a cycle, so one word of the buffer is held back as margin.
      space <= position - read_pointer_rx < 10'd511;

      // Publish the committed pointer one word per cycle so that its Gray
      // code changes a single bit at a time.
      if (write_published != write_pointer) write_published <= write_published + 1'b1;
      write_gray <= gray_encode(write_published);

      // open the frame behind its header word
      if (pack_start) begin
        dropping   <= 1'b0;
        frame_base <= write_pointer[8:0];
        position   <= write_pointer + 1'b1;
        frame_size <= 10'd1;
      end

      // store full words, and the last part word of a good frame
      if (store) begin
        ram_write  <= 1'b1;
        position   <= position + 1'b1;
        frame_size <= frame_size + 1'b1;
      end else if (pack_word) begin
        dropping <= 1'b1;
      end

      // drop a frame that did not fit, commit a good one
      if (pack_end) begin
        if (dropping || (pack_partial && !space)) overflow <= 1'b1;
        else closing <= pack_good;
        frame_length <= byte_count;
      end

      // Write the header word, then publish the frame. The MAC can start the
      // next frame two cycles after frame_end, and that frame is opened in
      // the cycle right after this commit, so the commit must not be delayed.
      if (closing) begin
        ram_write     <= 1'b1;
        write_pointer <= position;
      end
    end
  end

  // The RAM address and data load on every cycle and have no reset, because
  // an enable made the store flag a wide net and a reset made the receive
  // reset one. They are used only with ram_write, which is reset.
  always_ff @(posedge rx_clk) begin
    ram_write_address <= closing ? frame_base : position[8:0];
    ram_write_data    <= closing ? {42'd0, frame_size, frame_length} : pack_data;
  end

  // Core side

  typedef enum logic [1:0] {
    FETCH,
    HEADER,
    COVER,
    READY
  } read_state_t;

  read_state_t read_state;
  logic [9:0]  read_pointer;
  logic [9:0]  read_published;
  logic [9:0]  write_pointer_core;
  logic [9:0]  write_gray_core;
  logic [9:0]  frame_words;
  logic [9:0]  available;

  cell_sync #(.WIDTH(10)) u_write_gray (
    .clk   (core_clk),
    .rst_n (core_local_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign available   = write_pointer_core - read_pointer;
  assign frame_ready = read_state == READY;
  assign flushed     = !core_peer_ready;

  // fetch a header word, or a word of the frame held by the reader
  always_comb begin
    ram_read         = 1'b0;
    ram_read_address = read_pointer[8:0];
    if (read_state == FETCH) begin
      ram_read = core_peer_ready && available != 10'd0;
    end else if (read_state == READY) begin
      ram_read         = read_enable;
      ram_read_address = read_pointer[8:0] + 9'd1 + read_offset;
    end
  end

  always_ff @(posedge core_clk or negedge core_local_rst_n) begin
    if (!core_local_rst_n) begin
      read_state         <= FETCH;
      read_pointer       <= '0;
      read_published     <= '0;
      read_gray          <= '0;
      write_pointer_core <= '0;
      frame_words        <= '0;
      frame_bytes        <= '0;
    end else begin
      write_pointer_core <= gray_decode(write_gray_core);

      if (read_published != read_pointer) read_published <= read_published + 1'b1;
      read_gray <= gray_encode(read_published);

      case (read_state)
        FETCH: if (ram_read) read_state <= HEADER;

        HEADER: begin
          frame_words <= read_data[21:12];
          frame_bytes <= read_data[11:0];
          read_state  <= COVER;
        end

        // wait until the publisher has passed the whole frame
        COVER: if (available >= frame_words) read_state <= READY;

        READY: begin
          if (frame_done) begin
            read_pointer <= read_pointer + frame_words;
            read_state   <= FETCH;
          end
        end

        default: read_state <= FETCH;
      endcase
    end
  end

endmodule
