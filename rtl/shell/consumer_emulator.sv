// Consumer emulator

module consumer_emulator #(
  parameter int INDEX         = 0,
  parameter int POOL_SLOTS    = 128,
  parameter int STALE_ENTRIES = 512,
  parameter int STALE_SPACING = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [5:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic [16:0] cq_producer,
  input  logic        cq_ready,
  input  logic [4:0]  cq_size_log2,
  output logic        cq_consumer_write,
  output logic [16:0] cq_consumer,

  input  logic        rr_enable,
  input  logic [4:0]  rr_size_log2,
  input  logic [15:0] rr_consumer,
  output logic        rr_producer_write,
  output logic [15:0] rr_producer,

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

  output logic        return_valid,
  output logic [31:0] return_handle
);

  // Ring word addresses
  localparam logic [24:0] COMPLETION_BASE = 25'h100_0000 + 25'(INDEX) * 25'h2_0000;
  localparam logic [24:0] RETURN_BASE     = 25'h108_0000 + 25'(INDEX) * 25'h8000;

  localparam int READ_BATCH   = 32;
  localparam int WRITE_BATCH  = 16;
  localparam int QUEUE_LOG2   = 5;
  localparam int WRITE_WAIT   = 64;
  localparam int SLOT_WIDTH   = $clog2(POOL_SLOTS);
  localparam int STALE_WIDTH  = $clog2(STALE_ENTRIES);
  localparam int TIME_WIDTH   = 20;

  localparam logic [5:0] ADDRESS_CONTROL     = 6'h00;
  localparam logic [5:0] ADDRESS_DELAY       = 6'h04;
  localparam logic [5:0] ADDRESS_INJECT      = 6'h08;
  localparam logic [5:0] ADDRESS_SEED        = 6'h0C;
  localparam logic [5:0] ADDRESS_RETURNED    = 6'h10;
  localparam logic [5:0] ADDRESS_DUPLICATES  = 6'h14;
  localparam logic [5:0] ADDRESS_STALE       = 6'h18;
  localparam logic [5:0] ADDRESS_MALFORMED   = 6'h1C;
  localparam logic [5:0] ADDRESS_COMPLETIONS = 6'h20;

  // Return kinds in the write queue
  localparam logic [1:0] KIND_GOOD      = 2'd0;
  localparam logic [1:0] KIND_DUPLICATE = 2'd1;
  localparam logic [1:0] KIND_STALE     = 2'd2;
  localparam logic [1:0] KIND_MALFORMED = 2'd3;

  // Registers
  logic        enable;
  logic        inject_enable;
  logic [15:0] delay_minimum;
  logic [15:0] delay_span;
  logic [7:0]  duplicate_rate;
  logic [7:0]  stale_rate;
  logic [7:0]  malformed_rate;
  logic [31:0] returned_count;
  logic [31:0] duplicate_count;
  logic [31:0] stale_count;
  logic [31:0] malformed_count;
  logic [31:0] completion_count;
  logic [31:0] seed;
  logic [31:0] random;
  logic        register_write;

  assign register_write = apb_psel && apb_penable && apb_pwrite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      inject_enable  <= 1'b0;
      delay_minimum  <= 16'd64;
      delay_span     <= 16'd256;
      duplicate_rate <= '0;
      stale_rate     <= '0;
      malformed_rate <= '0;
    end else if (register_write) begin
      case (apb_paddr)
        ADDRESS_CONTROL: {inject_enable, enable} <= apb_pwdata[1:0];
        ADDRESS_DELAY:   {delay_span, delay_minimum} <= apb_pwdata;
        ADDRESS_INJECT:  {malformed_rate, stale_rate, duplicate_rate} <= apb_pwdata[23:0];
        default: ;
      endcase
    end
  end

  // Step a Galois LFSR every cycle, reloaded by a seed write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed   <= 32'h1 + 32'(INDEX);
      random <= 32'h1 + 32'(INDEX);
    end else if (register_write && apb_paddr == ADDRESS_SEED) begin
      seed   <= apb_pwdata;
      random <= apb_pwdata == '0 ? 32'h1 : apb_pwdata;
    end else begin
      random <= {1'b0, random[31:1]} ^ (random[0] ? 32'h8020_0003 : 32'h0);
    end
  end

  // Free-running time for release deadlines
  logic [TIME_WIDTH-1:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) now <= '0;
    else        now <= now + 1'b1;
  end

  // Ring geometry
  logic [16:0] cq_mask;
  logic [15:0] cq_slot_mask;
  logic [15:0] rr_mask;
  logic [14:0] rr_slot_mask;

  always_comb begin
    logic [4:0] cq_log2;
    logic [4:0] rr_log2;
    cq_log2 = cq_size_log2 < 5'd8 ? 5'd8 : cq_size_log2 > 5'd16 ? 5'd16 : cq_size_log2;
    rr_log2 = rr_size_log2 < 5'd8 ? 5'd8 : rr_size_log2 > 5'd15 ? 5'd15 : rr_size_log2;
    cq_mask      = 17'((18'd2 << cq_log2) - 1'b1);
    cq_slot_mask = 16'((17'd1 << cq_log2) - 1'b1);
    rr_mask      = 16'((17'd2 << rr_log2) - 1'b1);
    rr_slot_mask = 15'((16'd1 << rr_log2) - 1'b1);
  end

  // Memory commands from both sides, the choice held until accepted
  logic        read_request;
  logic        write_request;
  logic        read_granted;
  logic        write_granted;
  logic        write_turn;
  logic        command_selected;
  logic        command_is_write;
  logic [24:0] read_address;
  logic [9:0]  read_length;
  logic [24:0] write_address;
  logic [9:0]  write_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_selected <= 1'b0;
      command_is_write <= 1'b0;
      write_turn       <= 1'b0;
    end else if (!command_selected) begin
      if (read_request || write_request) begin
        command_selected <= 1'b1;
        command_is_write <= write_request && (write_turn || !read_request);
      end
    end else if (memory_cmd_ready) begin
      command_selected <= 1'b0;
      write_turn       <= !command_is_write;
    end
  end

  assign write_granted = command_selected && command_is_write;
  assign read_granted  = command_selected && !command_is_write;

  assign memory_cmd_valid   = command_selected;
  assign memory_cmd_write   = command_is_write;
  assign memory_cmd_address = command_is_write ? write_address : read_address;
  assign memory_cmd_length  = command_is_write ? write_length : read_length;

  // Delay pool occupancy
  logic [POOL_SLOTS-1:0] occupied;
  logic [SLOT_WIDTH:0]   pool_used;
  logic [SLOT_WIDTH:0]   reserved;
  logic [SLOT_WIDTH:0]   pool_free;

  assign pool_free = (SLOT_WIDTH + 1)'(POOL_SLOTS) - pool_used - reserved;

  // Completion reads
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_COMMAND,
    READ_DATA,
    READ_DONE
  } read_state_t;

  read_state_t read_state;
  logic [16:0] consumer_index;
  logic [16:0] available;
  logic [5:0]  batch;
  logic [5:0]  batch_size;
  logic [5:0]  entries_done;
  logic [5:0]  entries_seen;
  logic        word_odd;
  logic [31:0] entry_handle;
  logic        read_failed;
  logic        insert;
  logic [31:0] insert_handle;
  logic        reservation_drop;

  assign available    = (cq_producer - consumer_index) & cq_mask;
  assign read_request = read_state == READ_COMMAND;

  // Size a batch to what is there, the pool room and the 2 KB page
  //
  // The size takes two registered steps, clamping each limit and then taking
  // the smallest, so it is used only after two cycles in READ_IDLE with the
  // ring ready, when the consumer index has settled. Later changes only add
  // entries or pool room, so a size that old is still safe.
  logic [1:0] read_settled;
  logic [5:0] from_ring;
  logic [5:0] from_page;
  logic [5:0] from_pool;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_ring    <= '0;
      from_page    <= '0;
      from_pool    <= '0;
      batch_size   <= '0;
      read_settled <= '0;
    end else begin
      logic [8:0] to_page_end;
      logic [5:0] smallest;

      // clamp each limit to a batch
      to_page_end = 9'd256 - 9'(consumer_index[7:0]);
      from_ring <= available > 17'(READ_BATCH) ? 6'(READ_BATCH) : 6'(available);
      from_page <= to_page_end > 9'(READ_BATCH) ? 6'(READ_BATCH) : 6'(to_page_end);
      from_pool <= pool_free > (SLOT_WIDTH + 1)'(READ_BATCH) ? 6'(READ_BATCH) : 6'(pool_free);

      // take the smallest
      smallest = from_ring;
      if (from_page < smallest) smallest = from_page;
      if (from_pool < smallest) smallest = from_pool;
      batch_size <= smallest;

      read_settled <= {read_settled[0], read_state == READ_IDLE && cq_ready};
    end
  end

  assign read_address = COMPLETION_BASE + 25'({consumer_index[15:0] & cq_slot_mask, 1'b0});
  assign read_length  = 10'({batch, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state        <= READ_IDLE;
      consumer_index    <= '0;
      batch             <= '0;
      entries_done      <= '0;
      entries_seen      <= '0;
      word_odd          <= 1'b0;
      entry_handle      <= '0;
      read_failed       <= 1'b0;
      cq_consumer_write <= 1'b0;
      completion_count  <= '0;
    end else begin
      cq_consumer_write <= 1'b0;

      case (read_state)
        READ_IDLE: begin
          // follow the producer until the ring is ready
          if (!cq_ready) begin
            consumer_index <= cq_producer;
          end else if (enable && &read_settled && batch_size != '0) begin
            batch      <= batch_size;
            read_state <= READ_COMMAND;
          end
        end

        READ_COMMAND: begin
          if (read_granted && memory_cmd_ready) begin
            entries_done <= '0;
            entries_seen <= '0;
            word_odd     <= 1'b0;
            read_failed  <= 1'b0;
            read_state   <= READ_DATA;
          end
        end

        READ_DATA: begin
          if (memory_read_valid) begin
            word_odd <= !word_odd;
            if (!word_odd) entry_handle <= memory_read_data;
            if (memory_read_error) read_failed <= 1'b1;

            // count whole entries read before the first error
            if (word_odd) begin
              if (!read_failed && !memory_read_error) begin
                entries_done     <= entries_done + 1'b1;
                completion_count <= completion_count + 1'b1;
              end
              entries_seen <= entries_seen + 1'b1;
              if (entries_seen + 1'b1 == batch) read_state <= READ_DONE;
            end
          end
        end

        READ_DONE: begin
          // A failed batch is read again from its first bad entry.
          consumer_index    <= (consumer_index + 17'(entries_done)) & cq_mask;
          cq_consumer_write <= entries_done != '0;
          read_state        <= READ_IDLE;
        end

        default: read_state <= READ_IDLE;
      endcase
    end
  end

  assign cq_consumer = consumer_index;

  // Take status 0 and 3 entries into the pool, release the other reservations
  always_comb begin
    logic [2:0] status;
    status           = memory_read_data[27:25];
    insert           = read_state == READ_DATA && memory_read_valid && word_odd &&
                       !read_failed && !memory_read_error &&
                       (status == 3'd0 || status == 3'd3);
    insert_handle    = entry_handle;
    reservation_drop = read_state == READ_DATA && memory_read_valid && word_odd && !insert;
  end

  // Hold the pool room of a batch until each entry is in or dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      if (read_state == READ_IDLE && cq_ready && enable && &read_settled && batch_size != '0) begin
        reserved <= reserved + (SLOT_WIDTH + 1)'(batch_size);
      end else if (read_state == READ_DONE) begin
        reserved <= '0;
      end else if (insert || reservation_drop) begin
        reserved <= reserved - 1'b1;
      end
    end
  end

  // Random delay in [minimum, minimum + span]
  logic [TIME_WIDTH-1:0] release_time;

  always_comb begin
    logic [15:0] mask;
    logic [15:0] draw;
    mask = delay_span;
    for (int shift = 1; shift < 16; shift = shift * 2) mask = mask | (mask >> shift);
    draw = random[15:0] & mask;
    if (draw > delay_span) draw = draw - delay_span - 1'b1;
    release_time = now + TIME_WIDTH'(delay_minimum) + TIME_WIDTH'(draw);
  end

  // Take a free slot from the list of released slots, or a slot never used
  logic [SLOT_WIDTH-1:0] free_slot;
  logic [SLOT_WIDTH-1:0] free_list [POOL_SLOTS];
  logic [SLOT_WIDTH-1:0] free_head;
  logic [SLOT_WIDTH-1:0] free_tail;
  logic [SLOT_WIDTH:0]   free_count;
  logic [SLOT_WIDTH:0]   fresh;

  assign free_slot = free_count != '0 ? free_list[free_head] : fresh[SLOT_WIDTH-1:0];

  // Pool memory: handle and release time per slot
  localparam int POOL_WIDTH = 32 + TIME_WIDTH;

  logic [POOL_WIDTH-1:0] pool [POOL_SLOTS];
  logic [POOL_WIDTH-1:0] pool_entry;
  logic [SLOT_WIDTH-1:0] scan;
  logic [SLOT_WIDTH-1:0] scan_slot;
  logic                  scan_valid;

  always_ff @(posedge clk) begin
    if (insert) pool[free_slot] <= {insert_handle, release_time};
  end

  always_ff @(posedge clk) begin
    pool_entry <= pool[scan];
  end

  // Scan one slot a cycle and release it when due
  //
  // The deadline is compared in a stage of its own behind the pool read. A
  // slot is cleared only by its own scan, so the occupancy seen when it was
  // read still holds when it is released.
  logic                   release_slot;
  logic [31:0]            release_handle;
  logic [SLOT_WIDTH-1:0]  release_index;
  logic                   release_valid;
  logic                   release_due;
  logic [QUEUE_LOG2:0]    queue_count;
  logic                   injection_busy;

  assign release_slot = release_valid && release_due && !injection_busy &&
                        queue_count <= (QUEUE_LOG2 + 1)'((1 << QUEUE_LOG2) - 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_index  <= '0;
      release_valid  <= 1'b0;
      release_due    <= 1'b0;
      release_handle <= '0;
    end else begin
      logic [TIME_WIDTH-1:0] past;
      past           = now - pool_entry[TIME_WIDTH-1:0];
      release_index  <= scan_slot;
      release_valid  <= scan_valid;
      release_due    <= !past[TIME_WIDTH-1];
      release_handle <= pool_entry[POOL_WIDTH-1:TIME_WIDTH];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan       <= '0;
      scan_slot  <= '0;
      scan_valid <= 1'b0;
      occupied   <= '0;
      pool_used  <= '0;
      free_head  <= '0;
      free_tail  <= '0;
      free_count <= '0;
      fresh      <= '0;
    end else begin
      scan       <= scan + 1'b1;
      scan_slot  <= scan;
      scan_valid <= occupied[scan];

      if (insert) occupied[free_slot] <= 1'b1;
      if (release_slot) occupied[release_index] <= 1'b0;
      pool_used <= pool_used + (SLOT_WIDTH + 1)'(insert) - (SLOT_WIDTH + 1)'(release_slot);

      // keep the free list
      if (insert && free_count == '0) fresh <= fresh + 1'b1;
      if (insert && free_count != '0) free_head <= free_head + 1'b1;
      if (release_slot) free_tail <= free_tail + 1'b1;
      free_count <= free_count + (SLOT_WIDTH + 1)'(release_slot)
                  - (SLOT_WIDTH + 1)'(insert && free_count != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (release_slot) free_list[free_tail] <= release_index;
  end

  // Keep one handle every STALE_SPACING returns for stale replays
  //
  // The store has no reset, so a replay is written only once the handle
  // register holds a stored entry. Until the store has wrapped the oldest
  // entry is the first, and after that the one to be written next.
  logic [STALE_WIDTH-1:0] stale_pointer;
  logic [STALE_WIDTH-1:0] stale_oldest;
  logic [5:0]             spacing;
  logic [31:0]            stale_store [STALE_ENTRIES];
  logic [31:0]            stale_handle;
  logic                   stale_write;
  logic                   stale_stored;
  logic                   stale_wrapped;
  logic                   stale_loaded;

  assign stale_write  = release_slot && spacing == '0;
  assign stale_oldest = stale_wrapped ? stale_pointer : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_pointer <= '0;
      spacing       <= '0;
      stale_stored  <= 1'b0;
      stale_wrapped <= 1'b0;
    end else if (release_slot) begin
      spacing <= spacing == 6'(STALE_SPACING - 1) ? '0 : spacing + 1'b1;
      if (stale_write) begin
        stale_pointer <= stale_pointer + 1'b1;
        stale_stored  <= 1'b1;
        if (stale_pointer == STALE_WIDTH'(STALE_ENTRIES - 1)) stale_wrapped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stale_write) stale_store[stale_pointer] <= release_handle;
  end

  // read the oldest entry whenever none is written
  always_ff @(posedge clk) begin
    if (!stale_write) stale_handle <= stale_store[stale_oldest];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)            stale_loaded <= 1'b0;
    else if (!stale_write) stale_loaded <= stale_stored;
  end

  // Spread injections evenly over each 256 returns
  logic [8:0]  duplicate_sum;
  logic [8:0]  stale_sum;
  logic [8:0]  malformed_sum;
  logic [7:0]  duplicate_phase;
  logic [7:0]  stale_phase;
  logic [7:0]  malformed_phase;
  logic        duplicate_due;
  logic        stale_due;
  logic        malformed_due;
  logic [31:0] injected_handle;

  assign duplicate_sum  = {1'b0, duplicate_phase} + {1'b0, duplicate_rate};
  assign stale_sum      = {1'b0, stale_phase} + {1'b0, stale_rate};
  assign malformed_sum  = {1'b0, malformed_phase} + {1'b0, malformed_rate};
  assign injection_busy = duplicate_due || stale_due || malformed_due;

  // Queue of returns to write
  logic                queue_push;
  logic [33:0]         queue_data;
  logic                queue_pop;
  logic [33:0]         queue [1 << QUEUE_LOG2];
  logic [QUEUE_LOG2-1:0] queue_head;
  logic [QUEUE_LOG2-1:0] queue_tail;

  // A stale replay due before the first stored handle is skipped
  always_comb begin
    queue_push = 1'b1;
    if (release_slot)       queue_data = {KIND_GOOD, release_handle};
    else if (duplicate_due) queue_data = {KIND_DUPLICATE, injected_handle};
    else if (stale_due) begin
      queue_push = stale_loaded;
      queue_data = {KIND_STALE, stale_handle};
    end
    else if (malformed_due) queue_data = {KIND_MALFORMED, injected_handle | 32'h0000_8000};
    else begin
      queue_push = 1'b0;
      queue_data = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duplicate_phase <= '0;
      stale_phase     <= '0;
      malformed_phase <= '0;
      duplicate_due   <= 1'b0;
      stale_due       <= 1'b0;
      malformed_due   <= 1'b0;
      injected_handle <= '0;
    end else if (release_slot) begin
      injected_handle <= release_handle;
      if (inject_enable) begin
        duplicate_phase <= duplicate_sum[7:0];
        stale_phase     <= stale_sum[7:0];
        malformed_phase <= malformed_sum[7:0];
        duplicate_due   <= duplicate_sum[8];
        stale_due       <= stale_sum[8];
        malformed_due   <= malformed_sum[8];
      end
    end else if (duplicate_due) begin
      duplicate_due <= 1'b0;
    end else if (stale_due) begin
      stale_due <= 1'b0;
    end else if (malformed_due) begin
      malformed_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) queue[queue_tail] <= queue_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 1'b1;
      if (queue_pop)  queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + (QUEUE_LOG2 + 1)'(queue_push) - (QUEUE_LOG2 + 1)'(queue_pop);
    end
  end

  // Return ring writes
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_COMMAND,
    WRITE_DATA,
    WRITE_DOORBELL
  } write_state_t;

  write_state_t write_state;
  logic [15:0]  producer_index;
  logic [4:0]   write_count;
  logic [4:0]   words_left;
  logic [6:0]   waited;
  logic [4:0]   write_size;

  // Size a write to the queue, the ring space, the 2 KB page and the ring end
  //
  // As with the reads, the size takes two registered steps and is used only
  // after two cycles in WRITE_IDLE with the ring enabled.
  logic [1:0] write_settled;
  logic [4:0] from_queue;
  logic [4:0] from_space;
  logic [4:0] from_window;
  logic [4:0] from_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_queue    <= '0;
      from_space    <= '0;
      from_window   <= '0;
      from_end      <= '0;
      write_size    <= '0;
      write_settled <= '0;
    end else begin
      logic [16:0] space;
      logic [16:0] to_ring_end;
      logic [9:0]  to_page_end;
      logic [4:0]  smallest;

      // clamp each limit to a write
      space       = 17'(rr_slot_mask) + 1'b1 - 17'((producer_index - rr_consumer) & rr_mask);
      to_ring_end = 17'(rr_slot_mask) + 1'b1 - 17'(producer_index[14:0] & rr_slot_mask);
      to_page_end = 10'd512 - 10'(producer_index[8:0]);
      from_queue  <= queue_count > (QUEUE_LOG2 + 1)'(WRITE_BATCH) ? 5'(WRITE_BATCH) : 5'(queue_count);
      from_space  <= space > 17'(WRITE_BATCH) ? 5'(WRITE_BATCH) : 5'(space);
      from_window <= to_page_end > 10'(WRITE_BATCH) ? 5'(WRITE_BATCH) : 5'(to_page_end);
      from_end    <= to_ring_end > 17'(WRITE_BATCH) ? 5'(WRITE_BATCH) : 5'(to_ring_end);

      // take the smallest
      smallest = from_queue;
      if (from_space < smallest) smallest = from_space;
      if (from_window < smallest) smallest = from_window;
      if (from_end < smallest) smallest = from_end;
      write_size <= smallest;

      write_settled <= {write_settled[0], write_state == WRITE_IDLE && rr_enable};
    end
  end

  assign write_request      = write_state == WRITE_COMMAND;
  assign write_address      = RETURN_BASE + 25'(producer_index[14:0] & rr_slot_mask);
  assign write_length       = 10'(write_count);
  assign memory_write_valid = write_state == WRITE_DATA;
  assign memory_write_data  = queue[queue_head][31:0];
  assign queue_pop          = memory_write_valid && memory_write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state       <= WRITE_IDLE;
      producer_index    <= '0;
      write_count       <= '0;
      words_left        <= '0;
      waited            <= '0;
      rr_producer_write <= 1'b0;
    end else begin
      rr_producer_write <= 1'b0;

      case (write_state)
        WRITE_IDLE: begin
          if (!rr_enable) begin
            producer_index <= rr_consumer;
            waited         <= '0;
          end else if (&write_settled && write_size != '0) begin
            // write at least four at a time unless the queue has waited
            if (write_size >= 5'd4 || waited == 7'(WRITE_WAIT)) begin
              write_count <= write_size;
              waited      <= '0;
              write_state <= WRITE_COMMAND;
            end else begin
              waited <= waited + 1'b1;
            end
          end
        end

        WRITE_COMMAND: begin
          if (write_granted && memory_cmd_ready) begin
            words_left  <= write_count;
            write_state <= WRITE_DATA;
          end
        end

        WRITE_DATA: begin
          if (queue_pop) begin
            words_left <= words_left - 1'b1;
            if (words_left == 5'd1) write_state <= WRITE_DOORBELL;
          end
        end

        WRITE_DOORBELL: begin
          // ring only after the last word has been accepted
          producer_index    <= (producer_index + 16'(write_count)) & rr_mask;
          rr_producer_write <= 1'b1;
          write_state       <= WRITE_IDLE;
        end

        default: write_state <= WRITE_IDLE;
      endcase
    end
  end

  assign rr_producer = producer_index;

  // Count the words written by kind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_count  <= '0;
      duplicate_count <= '0;
      stale_count     <= '0;
      malformed_count <= '0;
    end else if (queue_pop) begin
      case (queue[queue_head][33:32])
        KIND_GOOD:      returned_count  <= returned_count + 1'b1;
        KIND_DUPLICATE: duplicate_count <= duplicate_count + 1'b1;
        KIND_STALE:     stale_count     <= stale_count + 1'b1;
        default:        malformed_count <= malformed_count + 1'b1;
      endcase
    end
  end

  assign return_valid  = queue_pop;
  assign return_handle = memory_write_data;

  // Register reads
  always_comb begin
    apb_prdata  = '0;
    apb_pslverr = 1'b0;
    case (apb_paddr)
      ADDRESS_CONTROL:     apb_prdata[1:0] = {inject_enable, enable};
      ADDRESS_DELAY:       apb_prdata = {delay_span, delay_minimum};
      ADDRESS_INJECT:      apb_prdata[23:0] = {malformed_rate, stale_rate, duplicate_rate};
      ADDRESS_SEED:        apb_prdata = seed;
      ADDRESS_RETURNED:    apb_prdata = returned_count;
      ADDRESS_DUPLICATES:  apb_prdata = duplicate_count;
      ADDRESS_STALE:       apb_prdata = stale_count;
      ADDRESS_MALFORMED:   apb_prdata = malformed_count;
      ADDRESS_COMPLETIONS: apb_prdata = completion_count;
      default:             apb_pslverr = apb_psel && apb_penable;
    endcase
  end

  assign apb_pready = 1'b1;

endmodule
