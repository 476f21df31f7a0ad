// Dual-clock FIFO

module cdc_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4,

  // write_ready from a flop, which leaves one entry unused
  parameter bit REGISTERED_READY = 1'b0,

  // storage in a cell_ram_dual_clock, read through its output register
  parameter bit RAM_OUTPUT_REGISTER = 1'b0,

  // A side marked clocked takes the other side's reset through a two-flop
  // chain on its own clock, so that only its own reset clears it at once.
  // Use it where the logic around that side must not share the other reset.
  parameter bit WRITE_SIDE_CLOCKED = 1'b0,
  parameter bit READ_SIDE_CLOCKED  = 1'b0
) (
  input  logic                write_clk,
  input  logic                write_rst_n,
  input  logic                write_valid,
  output logic                write_ready,
  input  logic [WIDTH-1:0]    write_data,
  output logic [DEPTH_LOG2:0] write_level,
  output logic                write_side_rst_n,

  input  logic                read_clk,
  input  logic                read_rst_n,
  output logic                read_valid,
  input  logic                read_ready,
  output logic [WIDTH-1:0]    read_data,
  output logic [DEPTH_LOG2:0] read_level,
  output logic                read_side_rst_n
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // Reduce each bit on its own, so that synthesis builds a shallow tree per
  // bit rather than one chain of LUTs through all of them.
  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    for (int i = 0; i <= DEPTH_LOG2; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // Reset both sides together. A clocked side enters reset at most three of
  // its edges after the other side's reset starts, and a pointer that reset
  // tears is loaded on the third edge at the earliest and is seen at the
  // outputs only after it, by when the side is in reset. The other reset must
  // therefore last three cycles of this side's clock. The third stage of a
  // clocked side's synchronizer keeps it in reset when it leaves its own
  // reset while the chain beside it is still learning of the other one.
  if (WRITE_SIDE_CLOCKED) begin : g_write_clocked
    logic read_in_reset;

    cell_sync u_read_reset_seen (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (!read_rst_n),
      .q     (read_in_reset)
    );

    reset_sync #(.STAGES(3)) u_write_reset (
      .clk         (write_clk),
      .async_rst_n (write_rst_n & !read_in_reset),
      .sync_rst_n  (write_side_rst_n)
    );
  end else begin : g_write_at_once
    logic both_rst_n;

    assign both_rst_n = write_rst_n & read_rst_n;

    reset_sync u_write_reset (
      .clk         (write_clk),
      .async_rst_n (both_rst_n),
      .sync_rst_n  (write_side_rst_n)
    );
  end

  if (READ_SIDE_CLOCKED) begin : g_read_clocked
    logic write_in_reset;

    cell_sync u_write_reset_seen (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (!write_rst_n),
      .q     (write_in_reset)
    );

    reset_sync #(.STAGES(3)) u_read_reset (
      .clk         (read_clk),
      .async_rst_n (read_rst_n & !write_in_reset),
      .sync_rst_n  (read_side_rst_n)
    );
  end else begin : g_read_at_once
    logic both_rst_n;

    assign both_rst_n = write_rst_n & read_rst_n;

    reset_sync u_read_reset (
      .clk         (read_clk),
      .async_rst_n (both_rst_n),
      .sync_rst_n  (read_side_rst_n)
    );
  end

  // open each side once the other has left reset
  logic write_up;
  logic read_up;
  logic write_open;
  logic read_open;

  always_ff @(posedge write_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) write_up <= 1'b0;
    else                   write_up <= 1'b1;
  end

  always_ff @(posedge read_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) read_up <= 1'b0;
    else                  read_up <= 1'b1;
  end

  cell_sync u_read_up_sync (
    .clk   (write_clk),
    .rst_n (write_side_rst_n),
    .d     (read_up),
    .q     (write_open)
  );

  cell_sync u_write_up_sync (
    .clk   (read_clk),
    .rst_n (read_side_rst_n),
    .d     (write_up),
    .q     (read_open)
  );

  pointer_t write_pointer;
  pointer_t write_gray;
  pointer_t fetch_pointer;
  pointer_t fetch_gray;
  pointer_t fetch_gray_synced;
  pointer_t fetch_pointer_synced;
  pointer_t write_gray_synced;
  pointer_t write_pointer_synced;

  // cross the Gray pointers
  cell_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_fetch_gray_sync (
    .clk   (write_clk),
    .rst_n (write_side_rst_n),
    .d     (fetch_gray),
    .q     (fetch_gray_synced)
  );

  cell_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_side_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  logic write_fire;

  assign write_level = write_pointer - fetch_pointer_synced;
  assign write_fire  = write_valid && write_ready;

  // A level below DEPTH - 1 leaves room for a write in the next cycle too,
  // so the registered ready needs no compare behind it.
  if (REGISTERED_READY) begin : g_registered_ready
    logic room_q;

    always_ff @(posedge write_clk or negedge write_side_rst_n) begin
      if (!write_side_rst_n) room_q <= 1'b0;
      else                   room_q <= write_level < pointer_t'(DEPTH - 1);
    end

    assign write_ready = write_open && room_q;
  end else begin : g_compared_ready
    // Test for full by comparing the pointers rather than through the
    // level, which keeps a carry chain out of the write enable.
    logic write_full;

    assign write_full  = write_pointer == (fetch_pointer_synced ^ pointer_t'(DEPTH));
    assign write_ready = write_open && !write_full;
  end

  always_ff @(posedge write_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      write_pointer        <= '0;
      write_gray           <= '0;
      fetch_pointer_synced <= '0;
    end else begin
      fetch_pointer_synced <= from_gray(fetch_gray_synced);
      if (write_fire) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= to_gray(write_pointer + 1'b1);
      end
    end
  end

  // read side
  logic fetch;

  always_ff @(posedge read_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      fetch_pointer        <= '0;
      fetch_gray           <= '0;
      write_pointer_synced <= '0;
    end else begin
      write_pointer_synced <= from_gray(write_gray_synced);
      if (fetch) begin
        fetch_pointer <= fetch_pointer + 1'b1;
        fetch_gray    <= to_gray(fetch_pointer + 1'b1);
      end
    end
  end

  if (!RAM_OUTPUT_REGISTER) begin : g_fabric_read
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge write_clk) begin
      if (write_fire) storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end

    // one entry held in the output register
    assign fetch = read_open && write_pointer_synced != fetch_pointer &&
                   (!read_valid || read_ready);
    assign read_level = write_pointer_synced - fetch_pointer + pointer_t'(read_valid);

    always_ff @(posedge read_clk or negedge read_side_rst_n) begin
      if (!read_side_rst_n) read_valid <= 1'b0;
      else if (fetch)       read_valid <= 1'b1;
      else if (read_ready)  read_valid <= 1'b0;
    end

    always_ff @(posedge read_clk) begin
      if (fetch) read_data <= storage[fetch_pointer[DEPTH_LOG2-1:0]];
    end
  end else begin : g_ram_read
    logic     available;
    logic     stage_valid;
    logic     read_enable;
    logic     output_enable;
    logic     entry_seen;
    pointer_t fetch_gray_ahead;
    pointer_t taken_pointer;

    // Keep the empty test in a flop. Its next value compares the Gray write
    // pointer with both read pointers that the edge can leave, each from flops,
    // so that only the choice between the two waits for fetch.
    assign available = read_open && entry_seen;

    always_ff @(posedge read_clk or negedge read_side_rst_n) begin
      if (!read_side_rst_n) begin
        entry_seen       <= 1'b0;
        fetch_gray_ahead <= to_gray(pointer_t'(1));
      end else begin
        entry_seen <= fetch ? write_gray_synced != fetch_gray_ahead : write_gray_synced != fetch_gray;
        if (fetch) fetch_gray_ahead <= to_gray(fetch_pointer + pointer_t'(2));
      end
    end

    // Read the RAM whenever the read stage is free or moves on, entry or not,
    // so that no pointer compare sits in front of its enable. A read of a slot
    // not yet written leaves the stage invalid and is repeated.
    assign output_enable = stage_valid && (!read_valid || read_ready);
    assign read_enable   = !stage_valid || !read_valid || read_ready;
    assign fetch         = read_enable && available;
    assign read_level    = write_pointer_synced - taken_pointer;

    cell_ram_dual_clock #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_storage (
      .write_clk     (write_clk),
      .write_enable  (write_fire),
      .write_address (write_pointer[DEPTH_LOG2-1:0]),
      .write_data    (write_data),
      .read_clk      (read_clk),
      .read_enable   (read_enable),
      .read_address  (fetch_pointer[DEPTH_LOG2-1:0]),
      .output_enable (output_enable),
      .read_data     (read_data)
    );

    // count the entries taken, which the read stage and output register trail
    always_ff @(posedge read_clk or negedge read_side_rst_n) begin
      if (!read_side_rst_n) begin
        stage_valid   <= 1'b0;
        read_valid    <= 1'b0;
        taken_pointer <= '0;
      end else begin
        if (read_enable)              stage_valid   <= available;
        if (output_enable)            read_valid    <= 1'b1;
        else if (read_ready)          read_valid    <= 1'b0;
        if (read_valid && read_ready) taken_pointer <= taken_pointer + 1'b1;
      end
    end
  end

endmodule
