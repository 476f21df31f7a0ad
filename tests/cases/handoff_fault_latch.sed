# A latch outside the wrappers: ready taken through a latch open while clk is high
/^  assign ready = block_ready;$/c\
  logic planted_ready;\
  always_latch if (clk) planted_ready = block_ready;\
  assign ready = planted_ready;
