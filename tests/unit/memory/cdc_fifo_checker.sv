// Dual-clock FIFO checker

`timescale 1ns / 1ps

module cdc_fifo_checker #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input logic                  write_clk,
  input logic                  write_rst_n,
  input logic                  write_side_rst_n,
  input logic                  write_valid,
  input logic                  write_ready,
  input logic [WIDTH-1:0]      write_data,
  input logic                  read_clk,
  input logic                  read_rst_n,
  input logic                  read_side_rst_n,
  input logic                  read_valid,
  input logic                  read_ready,
  input logic [WIDTH-1:0]      read_data,
  input logic [DEPTH_LOG2:0]   write_pointer,
  input logic [DEPTH_LOG2:0]   write_gray,
  input logic [DEPTH_LOG2:0]   write_pointer_synced,
  input logic [DEPTH_LOG2:0]   fetch_pointer,
  input logic [DEPTH_LOG2:0]   fetch_gray,
  input logic [DEPTH_LOG2:0]   fetch_pointer_synced
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  string path;
  int errors = 0;
  int pushed = 0;
  int popped = 0;
  int flushes = 0;

  logic [WIDTH-1:0] entries [$];
  pointer_t write_gray_last = '0;
  pointer_t fetch_gray_last = '0;
  bit write_side_was_reset = 1;
  bit read_side_was_reset = 1;
  bit doomed = 0;
  bit write_reset_pending = 0;
  int doomed_edges = 0;
  int pending_edges = 0;

  function automatic pointer_t gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  initial path = $sformatf("%m");

  task automatic fail(string text);
    if (errors < 10) $display("%t FIFO ERROR: %s: %s", $realtime, path, text);
    errors++;
  endtask

  // A side may take the other side's reset up to three of its own edges
  // late. Entries still come out until the read side is reset, and none
  // after it. Entries written between a reset of the read side and the
  // reset of the write side that follows it are lost with the write pointer.
  always @(negedge read_side_rst_n) begin
    entries.delete();
    flushes++;
    doomed = write_side_rst_n;
    doomed_edges = 0;
    write_reset_pending = 0;
  end

  always @(negedge write_side_rst_n) begin
    doomed = 0;
    write_reset_pending = read_side_rst_n;
    pending_edges = 0;
  end

  // write side, sampled before the edge
  always @(posedge write_clk) begin
    if (write_side_rst_n) begin
      if (write_side_was_reset && (write_pointer != '0 || write_gray != '0 ||
                                   fetch_pointer_synced != '0))
        fail($sformatf("write side left reset with pointer %0d, Gray %b, read pointer seen %0d",
                       write_pointer, write_gray, fetch_pointer_synced));
      if (write_gray != gray(write_pointer))
        fail($sformatf("write Gray %b is not the code of pointer %0d", write_gray, write_pointer));
      if ($countones(write_gray ^ write_gray_last) > 1 && !write_side_was_reset)
        fail($sformatf("write Gray moved from %b to %b in one edge", write_gray_last, write_gray));
      if (pointer_t'(write_pointer - fetch_pointer_synced) > pointer_t'(DEPTH))
        fail($sformatf("write side holds %0d entries, more than %0d",
                       pointer_t'(write_pointer - fetch_pointer_synced), DEPTH));
      if (doomed) begin
        doomed_edges++;
        if (doomed_edges == 4) fail("write side still out of reset 4 edges after the read side's reset");
      end
      if (write_valid && write_ready && !doomed) begin
        entries.push_back(write_data);
        pushed++;
      end
    end
    write_side_was_reset = !write_side_rst_n;
    write_gray_last = write_gray;
  end

  // read side, sampled before the edge
  always @(posedge read_clk) begin
    if (read_side_rst_n) begin
      if (read_side_was_reset && (fetch_pointer != '0 || fetch_gray != '0 ||
                                  write_pointer_synced != '0))
        fail($sformatf("read side left reset with pointer %0d, Gray %b, write pointer seen %0d",
                       fetch_pointer, fetch_gray, write_pointer_synced));
      if (fetch_gray != gray(fetch_pointer))
        fail($sformatf("read Gray %b is not the code of pointer %0d", fetch_gray, fetch_pointer));
      if ($countones(fetch_gray ^ fetch_gray_last) > 1 && !read_side_was_reset)
        fail($sformatf("read Gray moved from %b to %b in one edge", fetch_gray_last, fetch_gray));
      if (pointer_t'(write_pointer_synced - fetch_pointer) > pointer_t'(DEPTH))
        fail($sformatf("read side sees %0d entries, more than %0d",
                       pointer_t'(write_pointer_synced - fetch_pointer), DEPTH));
      if (write_side_rst_n && pointer_t'(write_pointer - write_pointer_synced) > pointer_t'(DEPTH))
        fail($sformatf("read side sees write pointer %0d, the writer is at %0d",
                       write_pointer_synced, write_pointer));
      if (write_reset_pending) begin
        pending_edges++;
        if (pending_edges == 4) fail("read side still out of reset 4 edges after the write side's reset");
      end
      if (read_valid && read_ready) begin
        popped++;
        if (entries.size() == 0) begin
          fail($sformatf("entry %h read out, none written since the last reset", read_data));
        end else begin
          logic [WIDTH-1:0] expected;
          expected = entries.pop_front();
          if (read_data !== expected)
            fail($sformatf("entry %h read out where %h was written", read_data, expected));
        end
      end
    end
    read_side_was_reset = !read_side_rst_n;
    fetch_gray_last = fetch_gray;
  end

endmodule
