# An array outside the wrappers: ready delayed through a 64-entry history memory
/^  assign ready = block_ready;$/c\
  logic [7:0] planted_history [64];\
  logic [5:0] planted_position;\
  always_ff @(posedge clk) begin\
    planted_position <= planted_position + 1'b1;\
    planted_history[planted_position] <= {8{block_ready}};\
  end\
  assign ready = &planted_history[planted_position ^ 6'd1];
