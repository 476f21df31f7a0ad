# A flip-flop without reset and without a reason in the document
/^  assign ready = block_ready;$/c\
  logic planted_ready;\
  always_ff @(posedge clk) planted_ready <= block_ready;\
  assign ready = planted_ready;
