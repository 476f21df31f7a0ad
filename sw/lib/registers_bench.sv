// Register list against the RTL decode

`timescale 1ns / 1ps

module registers_bench;

  localparam bit [31:0] ACCESS_ERROR = 32'hBADA_CCE5;
  localparam int        DENSE_END    = 'h1400;

`include "top_pins.svh"

  string listed [int];
  int    errors = 0;

  task automatic complain(string text);
    $display("MISMATCH: %s", text);
    errors++;
  endtask

  // Read the "address name" lines written from the register list
  task automatic read_list(string path);
    int    file;
    int    address;
    string name;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL: cannot open register list %s", path);
    while ($fscanf(file, "%h %s\n", address, name) == 2) begin
      if (listed.exists(address))
        complain($sformatf("0x%04x is listed twice, as %s and %s", address, listed[address], name));
      listed[address] = name;
    end
    $fclose(file);
    if (listed.size() == 0) $fatal(1, "FAIL: no register in %s", path);
    $display("registers: %0d listed in %s", listed.size(), path);
  endtask

  initial begin
    string path;
    int    probes[$];
    int    tickets[$];
    int    unmapped = 0;
    bit [31:0] words[$];
    bit [31:0] bridge_errors;

    if (!$value$plusargs("list=%s", path)) $fatal(1, "FAIL: give +list=PATH");
    read_list(path);

    // Power up; the host model keeps its words back for the parser's quiet time
    u_sdram.powerup_wait = 10000.0;
    #(1000);
    reset_button_n = 1;
    #(20000);
    $display("%t registers: reset released", $realtime);

    // Probe every word address below 0x1400 and one in each 256 bytes above
    for (int address = 0; address < DENSE_END; address += 4) probes.push_back(address);
    for (int address = DENSE_END; address < 'h10000; address += 'h100) probes.push_back(address);
    foreach (listed[address])
      if (address >= DENSE_END && address % 'h100 != 0) probes.push_back(address);

    foreach (probes[i]) tickets.push_back(u_host.post_register_read(16'(probes[i])));
    foreach (probes[i]) begin
      bit mapped;
      u_host.take_response(tickets[i], words);
      if (words.size() != 1) begin
        complain($sformatf("0x%04x gave no response", probes[i]));
        continue;
      end
      mapped = words[0] != ACCESS_ERROR;
      if (!mapped) unmapped++;
      if (listed.exists(probes[i]) && !mapped)
        complain($sformatf("0x%04x %s is listed but the RTL answers 0xBADACCE5", probes[i],
                           listed[probes[i]]));
      else if (!listed.exists(probes[i]) && mapped)
        complain($sformatf("0x%04x is not listed but the RTL answers 0x%08x", probes[i], words[0]));
      if (i % 512 == 511) $display("%t registers: %0d of %0d probed", $realtime, i + 1, probes.size());
    end

    // Every unmapped probe must also have been counted by the bridge
    u_host.register_read(16'h1024, bridge_errors);
    if (bridge_errors != 32'(unmapped))
      complain($sformatf("BRIDGE_ERRORS reads %0d after %0d unmapped probes", bridge_errors, unmapped));

    $display("registers: probes = %0d", probes.size());
    $display("registers: listed = %0d", listed.size());
    $display("registers: unmapped = %0d", unmapped);
    $display("registers: host errors = %0d", u_host.errors);
    $display("registers: mismatches = %0d", errors);
    if (errors != 0 || u_host.errors != 0) $fatal(1, "FAIL: the register list disagrees with the RTL");
    $display("PASS: the register list matches the RTL decode");
    $finish;
  end

  initial begin
    #(50_000_000);
    $fatal(1, "FAIL: time limit");
  end

endmodule
