# An FPGA primitive in the block: ready registered on the clock through an ECP5 DCCA
/^  assign ready = block_ready;$/c\
  logic planted_clk;\
  logic planted_ready;\
  DCCA u_planted_buffer (.CLKI(clk), .CE(1'b1), .CLKO(planted_clk));\
  always_ff @(posedge planted_clk or negedge rst_n)\
    if (!rst_n) planted_ready <= 1'b0;\
    else planted_ready <= block_ready;\
  assign ready = planted_ready;
