// FT601 245-mode bridge and host model

`timescale 1ns / 1ps

// Bus behaviour follows the FT600Q-FT601Q IC Datasheet, 245 Synchronous FIFO Mode: the chip
// drives DATA and BE while OE_N is low, a word moves on each rising CLK edge with RD_N (or WR_N)
// low while RXF_N (or TXE_N) is low.
module ft601_host (
  input  logic        clk,
  inout  wire  [31:0] data,
  inout  wire  [3:0]  be,
  output logic        txe_n,
  output logic        rxf_n,
  input  logic        wr_n,
  input  logic        rd_n,
  input  logic        oe_n,
  input  logic        siwu_n,
  input  logic        reset_n,
  inout  wire         wakeup_n
);

  localparam bit [7:0] OP_REGISTER_WRITE = 8'h01;
  localparam bit [7:0] OP_REGISTER_READ  = 8'h02;
  localparam bit [7:0] OP_MEMORY_READ    = 8'h03;
  localparam bit [7:0] OP_MEMORY_WRITE   = 8'h04;
  localparam bit [7:0] OP_TRACE_READ     = 8'h05;

  // a response that the bridge owes, filled in command order
  class response_t;
    string     what;
    int        length;
    real       timeout_ns;
    bit [31:0] words[$];
  endclass

  int errors = 0;

  // Each flag can be held inactive for 1 to stall_length_maximum edges at a time: TXE_N as a
  // host that cannot take more, RXF_N as a host that has nothing more to send yet.
  int txe_stall_per_mille = 0;
  int rxf_stall_per_mille = 0;
  int stall_length_maximum = 1;

  // The bridge's parser drops every word until the FT601 has been empty for 1 ms after it
  // leaves a reset, so words are held back for quiet_ns after the reset pin rises and after
  // the last word of a RESET_CONTROL write that pulses the core or usb reset. The margin
  // over 1 ms covers the reset pulse, its synchronizers and the slow reference clock.
  bit  quiet_after_reset = 1;
  real quiet_ns = 1.02e6;
  real hold_until = 0.0;
  longint words_queued = 0;
  longint hold_after [$];

  // TXE_N held high, as a host that has stopped reading
  bit read_paused = 0;

  bit [31:0] to_device[$];
  bit [31:0] from_device[$];
  response_t owed[$];
  response_t posted [int];
  int        next_ticket = 0;
  longint    commands_sent = 0;
  logic [31:0] data_out = '0;

  // flag and bus statistics
  longint words_taken = 0;
  longint words_given = 0;
  longint unowed_words = 0;
  longint rxf_breaks = 0;
  longint rxf_breaks_reading = 0;
  longint txe_breaks = 0;
  longint refused_strobes = 0;
  longint commands [8];

  int  rxf_hold = 0;
  int  txe_hold = 0;
  int  command_left = 0;
  bit  rxf_inside = 0;
  bit  txe_inside = 0;
  bit  strobe_before = 0;

  assign data = !oe_n ? data_out : 'z;
  assign be = !oe_n ? 4'hF : 'z;
  assign wakeup_n = 1'bz;

  initial begin
    txe_n = 1;
    rxf_n = 1;
  end

  function automatic bit holding();
    return reset_n !== 1'b1 || $realtime < hold_until;
  endfunction

  always @(posedge reset_n)
    if (quiet_after_reset) hold_until = $realtime + quiet_ns;

  task automatic complain(string text);
    $display("%t HOST ERROR: %s", $realtime, text);
    errors++;
  endtask

  // words of a command that follow its first word
  function automatic int command_words(bit [31:0] first);
    case (first[31:24])
      OP_REGISTER_WRITE: return 1;
      OP_MEMORY_READ: return 1;
      OP_MEMORY_WRITE: return 1 + int'(first[15:0]);
      default: return 0;
    endcase
  endfunction

  // FIFO side
  // Pins are sampled on the rising edge and driven 1 ns after it, like the chip's own output
  // delay, so the bridge registers never see a value that changed on the same edge.
  always @(posedge clk) begin
    bit          take;
    bit          give;
    bit          responding;
    bit [31:0]   word;
    logic [3:0]  enables;
    take = !rd_n && !rxf_n && !oe_n;
    give = !wr_n && !txe_n;
    word = data;
    enables = be;
    responding = owed.size() > 0 && owed[0].words.size() > 0;

    // flags raised inside a command or a response
    if (rxf_n && command_left > 0) begin
      if (!rxf_inside) begin
        rxf_breaks++;
        if (!rd_n) rxf_breaks_reading++;
      end
      rxf_inside = 1;
    end else begin
      rxf_inside = 0;
    end
    if (txe_n && responding) begin
      if (!txe_inside) txe_breaks++;
      txe_inside = 1;
    end else begin
      txe_inside = 0;
    end
    if (!wr_n && txe_n) refused_strobes++;

    // bus rules of the bridge, once the chip is out of reset
    if (reset_n === 1'b1) begin
      if (!wr_n && !oe_n) complain("WR_N and OE_N low on the same edge");
      if (!wr_n && strobe_before) complain("WR_N low on two edges in a row");
    end
    strobe_before = !wr_n;

    if (take) begin
      if (command_left > 0) begin
        command_left--;
      end else begin
        command_left = command_words(to_device[0]);
        commands[to_device[0][26:24]]++;
      end
      void'(to_device.pop_front());
      words_taken++;
      if (hold_after.size() > 0 && words_taken == hold_after[0]) begin
        void'(hold_after.pop_front());
        hold_until = $realtime + quiet_ns;
      end
    end

    if (give) begin
      if (enables !== 4'hF) complain($sformatf("write with byte enables %b", enables));
      if ($isunknown(word)) complain($sformatf("unknown data word %h written by the bridge", word));
      words_given++;
      if (owed.size() > 0) begin
        owed[0].words.push_back(word);
        if (owed[0].words.size() == owed[0].length) void'(owed.pop_front());
      end else begin
        from_device.push_back(word);
        unowed_words++;
      end
    end

    // Draw only while stalls are on, so that a run without them keeps the random sequence
    // that the other models see.
    #1;
    data_out = to_device.size() > 0 ? to_device[0] : 32'h0;
    if (txe_stall_per_mille > 0) begin
      if (txe_hold > 0) txe_hold--;
      else if ($urandom_range(999) < txe_stall_per_mille)
        txe_hold = $urandom_range(stall_length_maximum, 1);
    end
    txe_n = txe_hold > 0 || read_paused || reset_n !== 1'b1;
    if (rxf_stall_per_mille > 0) begin
      if (rxf_hold > 0) rxf_hold--;
      else if ($urandom_range(999) < rxf_stall_per_mille)
        rxf_hold = $urandom_range(stall_length_maximum, 1);
    end
    rxf_n = to_device.size() == 0 || rxf_hold > 0 || holding();
  end

  // Queue the words of one command, and the response it is owed, in one step, so that
  // commands from several processes never mix.
  function automatic response_t issue(bit [31:0] words[$], int response_words, real timeout_ns,
                                      string what);
    response_t response;
    foreach (words[i]) to_device.push_back(words[i]);
    words_queued += words.size();
    if (response_words == 0) return null;
    response = new();
    response.what = what;
    response.length = response_words;
    response.timeout_ns = timeout_ns;
    owed.push_back(response);
    return response;
  endfunction

  // Wait for a whole response. The time limit counts from the moment that every response
  // ahead of this one is complete. A response that runs out of time is given up, so that a
  // response lost to a usb reset costs one error and the later ones still find their words.
  task automatic collect(response_t response);
    real start = $realtime;
    if (response == null) return;
    while (response.words.size() < response.length) begin
      @(posedge clk);
      if (owed.size() > 0 && owed[0] != response || holding() || read_paused) start = $realtime;
      if ($realtime - start > response.timeout_ns) begin
        complain($sformatf("%s returned %0d of %0d words", response.what, response.words.size(),
                           response.length));
        if (owed.size() > 0 && owed[0] == response) void'(owed.pop_front());
        return;
      end
    end
  endtask

  // words outside the response bookkeeping, such as a command cut short
  function automatic void send_raw(bit [31:0] words[$]);
    void'(issue(words, 0, 0.0, ""));
  endfunction

  task automatic wait_sent();
    while (to_device.size() > 0) @(posedge clk);
  endtask

  // Send nothing for gap_ns once every queued word is taken. The parser starts afresh after a
  // long enough gap, so the model's own count of command words starts afresh too.
  task automatic quiet_gap(real gap_ns);
    wait_sent();
    #(gap_ns);
    command_left = 0;
  endtask

  // commands that get no response
  task automatic register_write(bit [15:0] address, bit [31:0] value);
    bit [31:0] command[$];
    command.push_back({OP_REGISTER_WRITE, 8'h00, address});
    command.push_back(value);
    void'(issue(command, 0, 0.0, ""));
    commands_sent++;
    if (quiet_after_reset && address == 16'h1000 && (value[0] || value[6]))
      hold_after.push_back(words_queued);
  endtask

  task automatic memory_write(bit [31:0] address, bit [31:0] words[$]);
    bit [31:0] command[$];
    command.push_back({OP_MEMORY_WRITE, 8'h00, 16'(words.size())});
    command.push_back(address);
    foreach (words[i]) command.push_back(words[i]);
    void'(issue(command, 0, 0.0, ""));
    commands_sent++;
  endtask

  function automatic response_t register_read_command(bit [15:0] address);
    bit [31:0] command[$];
    command.push_back({OP_REGISTER_READ, 8'h00, address});
    commands_sent++;
    return issue(command, 1, 100000.0, $sformatf("read of 0x%04x", address));
  endfunction

  function automatic response_t memory_read_command(bit [31:0] address, int count);
    bit [31:0] command[$];
    command.push_back({OP_MEMORY_READ, 8'h00, 16'(count)});
    command.push_back(address);
    commands_sent++;
    return issue(command, count, 1000000.0,
                 $sformatf("memory read of %0d words at 0x%07x", count, address));
  endfunction

  function automatic response_t trace_read_command(int count);
    bit [31:0] command[$];
    command.push_back({OP_TRACE_READ, 8'h00, 16'(count)});
    commands_sent++;
    return issue(command, 2 * count, 1000000.0, $sformatf("trace read of %0d entries", count));
  endfunction

  // commands that wait for their response
  task automatic register_read(bit [15:0] address, output bit [31:0] value);
    response_t response = register_read_command(address);
    collect(response);
    value = response.words.size() == 1 ? response.words[0] : 32'hDEAD_DEAD;
  endtask

  task automatic memory_read(bit [31:0] address, int count, output bit [31:0] words[$]);
    response_t response = memory_read_command(address, count);
    words.delete();
    collect(response);
    if (response != null) words = response.words;
  endtask

  task automatic trace_read(int count, output bit [31:0] words[$]);
    response_t response = trace_read_command(count);
    words.delete();
    collect(response);
    if (response != null) words = response.words;
  endtask

  // Commands whose response is taken later by its ticket, so that a testbench can keep
  // several in flight.
  function automatic int keep(response_t response);
    posted[next_ticket] = response;
    return next_ticket++;
  endfunction

  function automatic int post_register_read(bit [15:0] address);
    return keep(register_read_command(address));
  endfunction

  function automatic int post_memory_read(bit [31:0] address, int count);
    return keep(memory_read_command(address, count));
  endfunction

  function automatic int post_trace_read(int count);
    return keep(trace_read_command(count));
  endfunction

  task automatic take_response(int ticket, output bit [31:0] words[$]);
    response_t response = posted[ticket];
    words.delete();
    posted.delete(ticket);
    collect(response);
    if (response != null) words = response.words;
  endtask

endmodule
