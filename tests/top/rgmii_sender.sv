// RGMII PHY and transport sender model

`timescale 1ns / 1ps

module rgmii_sender #(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       reset_n,
  output logic       int_n
);

  localparam int CONNECTIONS = 4096;
  localparam logic [15:0] ETHERTYPE = 16'h88B5;

  typedef byte unsigned frame_t[$];

  // a segment as the sender puts it on the wire
  typedef struct {
    bit          sync;
    int          connection;
    bit [15:0]   message;
    bit [15:0]   index;
    bit [15:0]   sequence_number;
    int          length;
    bit          first;
    bit          last;
    bit          bad_crc;
  } request_t;

  // clock and line control
  real ppm = 0.0;
  bit  clock_stopped = 0;
  int  errors = 0;
  int  verbose = 0;

  // traffic control
  bit  traffic_on = 0;
  int  payload_minimum = 30;
  int  payload_maximum = 30;
  int  crc_error_per_mille = 0;
  int  message_segments_maximum = 3;
  real idle_gap_ns = 0.0;
  real sync_idle_ns = 4000.0;
  real sync_repeat_ns = 60000.0;
  bit  sync_enable = 1;
  bit  loopback = 0;
  int  looped_data[$];
  int  connections[$];

  // per-connection sender state
  bit [15:0] next_sequence [CONNECTIONS];
  bit [15:0] limit [CONNECTIONS];
  bit        limit_known [CONNECTIONS];
  int        window [CONNECTIONS];
  bit [15:0] message_number [CONNECTIONS];
  int        message_left [CONNECTIONS];
  bit [15:0] message_index [CONNECTIONS];
  real       last_sent [CONNECTIONS];
  real       sync_due [CONNECTIONS];
  bit        sync_waiting [CONNECTIONS];

  // statistics
  longint frames_sent = 0;
  longint data_sent = 0;
  longint syncs_sent = 0;
  longint crc_errors_sent = 0;
  longint credit_frames = 0;
  longint credit_pairs = 0;
  longint payload_bytes = 0;

  request_t requests[$];
  frame_t   line_queue[$];

  // every segment put on the line, for checks that see only the pins
  bit       keep_sent = 0;
  request_t sent[$];

  assign int_n = 1'b1;
  assign mdio = 1'bz;

  initial begin
    if ($value$plusargs("phy_verbose=%d", verbose)) ;
    reset_connections();
  end

  task automatic reset_connections();
    for (int index = 0; index < CONNECTIONS; index++) begin
      next_sequence[index] = 0;
      limit[index] = 0;
      limit_known[index] = 0;
      message_number[index] = 16'(index * 37);
      message_left[index] = 0;
      message_index[index] = 0;
      last_sent[index] = 0.0;
      sync_due[index] = 0.0;
      sync_waiting[index] = 0;
    end
  endtask

  // credit still with the sender
  function automatic int credit(int connection);
    bit [15:0] span = limit[connection] - next_sequence[connection];
    return span < 16'd32768 ? int'(span) : 0;
  endfunction

  // payload byte i of a segment, also used by the payload check
  function automatic byte unsigned payload_byte(int connection, bit [15:0] sequence_number, int i);
    return 8'(connection * 7 + int'(sequence_number) * 13 + i * 3 + (i >> 8));
  endfunction

  function automatic bit [31:0] crc_update(bit [31:0] crc, byte unsigned data);
    crc = crc ^ 32'(data);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // build the whole frame from preamble to FCS
  function automatic frame_t build(request_t request);
    frame_t frame;
    frame_t body;
    bit [31:0] crc = 32'hFFFFFFFF;

    // Ethernet header
    for (int i = 0; i < 6; i++) body.push_back(8'h02 + 8'(i == 5 ? 16 + PORT : 0));
    for (int i = 0; i < 6; i++) body.push_back(8'h02 + 8'(i == 5 ? 32 + PORT : 0));
    body.push_back(ETHERTYPE[15:8]);
    body.push_back(ETHERTYPE[7:0]);

    // transport header
    body.push_back(request.sync ? 8'd2 : 8'd1);
    body.push_back(request.sync ? 8'd0 : {6'd0, request.last, request.first});
    body.push_back(8'(request.connection >> 8));
    body.push_back(8'(request.connection));
    body.push_back(request.message[15:8]);
    body.push_back(request.message[7:0]);
    body.push_back(request.index[15:8]);
    body.push_back(request.index[7:0]);
    body.push_back(request.sequence_number[15:8]);
    body.push_back(request.sequence_number[7:0]);
    body.push_back(request.sync ? 8'd0 : 8'(request.length >> 8));
    body.push_back(request.sync ? 8'd0 : 8'(request.length));
    repeat (4) body.push_back(8'd0);

    // payload and padding
    if (!request.sync)
      for (int i = 0; i < request.length; i++)
        body.push_back(payload_byte(request.connection, request.sequence_number, i));
    while (body.size() < 60) body.push_back(8'd0);

    foreach (body[i]) crc = crc_update(crc, body[i]);
    crc = ~crc;
    if (request.bad_crc) crc = crc ^ 32'h0000_0100;

    repeat (7) frame.push_back(8'h55);
    frame.push_back(8'hD5);
    foreach (body[i]) frame.push_back(body[i]);
    for (int i = 0; i < 4; i++) frame.push_back(crc[i*8 +: 8]);
    return frame;
  endfunction

  // credit frame as the block's transmitter sends it, for loopback
  task automatic send_credit(int pair_connections[$], bit [15:0] pair_limits[$]);
    frame_t frame;
    frame_t body;
    bit [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < 12; i++) body.push_back(8'h02);
    body.push_back(ETHERTYPE[15:8]);
    body.push_back(ETHERTYPE[7:0]);
    body.push_back(8'd3);
    body.push_back(8'(pair_connections.size()));
    repeat (14) body.push_back(8'd0);
    foreach (pair_connections[i]) begin
      body.push_back(8'(pair_connections[i] >> 8));
      body.push_back(8'(pair_connections[i]));
      body.push_back(pair_limits[i][15:8]);
      body.push_back(pair_limits[i][7:0]);
    end
    while (body.size() < 60) body.push_back(8'd0);
    foreach (body[i]) crc = crc_update(crc, body[i]);
    crc = ~crc;
    repeat (7) frame.push_back(8'h55);
    frame.push_back(8'hD5);
    foreach (body[i]) frame.push_back(body[i]);
    for (int i = 0; i < 4; i++) frame.push_back(crc[i*8 +: 8]);
    line_queue.push_back(frame);
  endtask

  // receive clock, drifting and stoppable
  // Edges are placed from an accumulated time because 100 ppm of a half period is below the
  // 1 ps time precision.
  real edge_time = 0.0;

  initial begin
    rxc = 0;
    forever begin
      edge_time = edge_time + 4.0 * (1.0 + ppm * 1.0e-6);
      #(edge_time - $realtime);
      if (!clock_stopped) rxc = ~rxc;
    end
  end

  // drive the line, data changing a quarter period after each edge (PHY delay on)
  initial begin
    rx_ctl = 0;
    rxd = 0;
    forever begin
      frame_t frame;
      if (line_queue.size() == 0 || clock_stopped) begin
        @(posedge rxc);
        #(2.0 * (1.0 + ppm * 1.0e-6));
        rx_ctl = 0;
        rxd = 0;
        @(negedge rxc);
        #(2.0 * (1.0 + ppm * 1.0e-6));
        rx_ctl = 0;
        continue;
      end
      frame = line_queue.pop_front();
      foreach (frame[i]) begin
        @(negedge rxc);
        #(2.0 * (1.0 + ppm * 1.0e-6));
        rx_ctl = 1;
        rxd = frame[i][3:0];
        @(posedge rxc);
        #(2.0 * (1.0 + ppm * 1.0e-6));
        rx_ctl = 1;
        rxd = frame[i][7:4];
      end

      // inter-frame gap
      repeat (12) begin
        @(negedge rxc);
        #(2.0 * (1.0 + ppm * 1.0e-6));
        rx_ctl = 0;
        rxd = 0;
        @(posedge rxc);
      end
    end
  end

  // turn requests into frames, paced by the line
  initial begin
    forever begin
      request_t request;
      wait (requests.size() > 0);
      request = requests.pop_front();
      wait (line_queue.size() < 2);
      line_queue.push_back(build(request));
      frames_sent++;
      if (keep_sent) sent.push_back(request);
      if (request.bad_crc) crc_errors_sent++;
      if (request.sync) syncs_sent++;
      else begin
        data_sent++;
        payload_bytes += request.length;
      end
      if (verbose != 0)
        $display("%t port %0d sends %s connection %0d sequence_number %0d index %0d%s", $realtime,
                 PORT, request.sync ? "sync" : "data", request.connection, request.sequence_number,
                 request.index, request.bad_crc ? " with a bad CRC" : "");
    end
  end

  // queue one data segment and advance the sequence_number
  task automatic send_next(int connection, bit bad_crc);
    request_t request;
    int length;

    if (message_left[connection] == 0) begin
      message_number[connection]++;
      message_left[connection] = 1 + $urandom_range(message_segments_maximum - 1);
      message_index[connection] = 0;
    end
    length = $urandom_range(payload_maximum, payload_minimum);

    request.sync = 0;
    request.connection = connection;
    request.message = message_number[connection];
    request.index = message_index[connection];
    request.sequence_number = next_sequence[connection];
    request.length = length;
    request.first = message_index[connection] == 0;
    request.last = message_left[connection] == 1;
    request.bad_crc = bad_crc;
    requests.push_back(request);

    next_sequence[connection]++;
    message_index[connection]++;
    message_left[connection]--;
    last_sent[connection] = $realtime;
    sync_waiting[connection] = 1;
    sync_due[connection] = $realtime + sync_idle_ns;
  endtask

  // queue any segment as given, for directed cases
  task automatic send_raw(bit sync, int connection, bit [15:0] message, bit [15:0] index,
                          bit [15:0] sequence_number, int length, bit first, bit last, bit bad_crc);
    request_t request;
    request.sync = sync;
    request.connection = connection;
    request.message = message;
    request.index = index;
    request.sequence_number = sequence_number;
    request.length = length;
    request.first = first;
    request.last = last;
    request.bad_crc = bad_crc;
    requests.push_back(request);
  endtask

  task automatic send_sync(int connection);
    send_raw(1, connection, 0, 0, next_sequence[connection] - 16'd1, 0, 0, 0, 0);
    last_sent[connection] = $realtime;
  endtask

  // traffic generator
  initial begin
    int turn = 0;
    forever begin
      automatic bit sent = 0;
      if (!traffic_on || connections.size() == 0 || requests.size() > 1) begin
        #(8.0);
        continue;
      end
      for (int tries = 0; tries < connections.size() && !sent; tries++) begin
        int connection;
        turn = (turn + 1) % connections.size();
        connection = connections[turn];
        if (credit(connection) > 0) begin
          send_next(connection, $urandom_range(999) < crc_error_per_mille);
          sent = 1;
        end
      end
      if (!sent) #(64.0);
      else if (idle_gap_ns > 0.0) #(idle_gap_ns);
    end
  end

  // sync when idle with credit not yet back, repeated until the limit moves
  initial begin
    forever begin
      #(1000.0);
      if (!sync_enable) continue;
      foreach (connections[i]) begin
        automatic int connection = connections[i];
        if (sync_waiting[connection] && $realtime >= sync_due[connection] &&
            $realtime - last_sent[connection] >= sync_idle_ns) begin
          if (credit(connection) >= window[connection]) begin
            sync_waiting[connection] = 0;
          end else begin
            send_sync(connection);
            sync_due[connection] = $realtime + sync_repeat_ns;
          end
        end
      end
    end
  end

  // transmit side: sample a quarter period after each TXC edge (PHY delay on)
  bit       tx_rise_ctl;
  bit [3:0] tx_rise_data;
  frame_t   tx_frame;
  bit       tx_in_frame = 0;
  bit       tx_error = 0;

  // Listen from the end of the PHY's power-up reset, as the device does, because the MAC's
  // output registers hold power-up values until their first clock. A model whose reset pin
  // is tied high listens at once.
  bit       tx_listening = 0;

  initial begin
    #(1.0);
    wait (reset_n === 1'b1);
    tx_listening = 1;
  end

  always @(posedge txc) begin
    #(2.0);
    tx_rise_ctl = tx_ctl;
    tx_rise_data = txd;
  end

  always @(negedge txc) begin
    bit fall_ctl;
    bit [3:0] fall_data;
    #(2.0);
    fall_ctl = tx_ctl;
    fall_data = txd;
    if (!tx_listening) begin
      tx_in_frame = 0;
    end else if (tx_rise_ctl) begin
      tx_frame.push_back({fall_data, tx_rise_data});
      if (fall_ctl != tx_rise_ctl) tx_error = 1;
      tx_in_frame = 1;
    end else if (tx_in_frame) begin
      receive_frame(tx_frame, tx_error);
      tx_frame.delete();
      tx_in_frame = 0;
      tx_error = 0;
    end
  end

  // A core reset flushes the credit FIFO under a frame in transmission, which
  // the MAC then cuts short; such a frame is dropped, as a far end would.
  bit cut_allowed = 0;
  int cut_frames = 0;

  task automatic complain(string text);
    $display("%t PHY%0d ERROR: %s", $realtime, PORT, text);
    errors++;
  endtask

  // check a transmitted frame and take the credit pairs
  task automatic receive_frame(frame_t frame, bit coding_error);
    bit [31:0] crc = 32'hFFFFFFFF;
    int start;
    int count;

    if (coding_error) complain("TX_ER during a frame");
    if (frame.size() < 8 + 64) begin
      if (cut_allowed) begin
        cut_frames++;
        $display("%t PHY%0d frame of %0d bytes cut short by a reset, dropped", $realtime,
                 PORT, frame.size());
      end else begin
        complain($sformatf("short frame of %0d bytes", frame.size()));
      end
      return;
    end
    for (int i = 0; i < 7; i++)
      if (frame[i] != 8'h55) begin
        complain("bad preamble");
        return;
      end
    if (frame[7] != 8'hD5) begin
      complain("bad start-of-frame delimiter");
      return;
    end
    for (int i = 8; i < frame.size(); i++) crc = crc_update(crc, frame[i]);
    if (crc != 32'hDEBB20E3) begin
      complain("bad FCS on a transmitted frame");
      return;
    end

    // credit frame
    start = 8;
    if ({frame[start + 12], frame[start + 13]} != ETHERTYPE) begin
      complain("transmitted frame with a wrong EtherType");
      return;
    end
    if (loopback && frame[start + 14] == 8'd2) return;
    if (loopback && frame[start + 14] == 8'd1) begin
      looped_data.push_back({frame[start + 16], frame[start + 17], frame[start + 22],
                             frame[start + 23]});
      return;
    end
    if (frame[start + 14] != 8'd3) begin
      complain($sformatf("transmitted frame of type %0d", frame[start + 14]));
      return;
    end
    count = frame[start + 15];
    if (count < 1 || count > 16) begin
      complain($sformatf("credit frame with %0d pairs", count));
      return;
    end
    credit_frames++;
    for (int pair = 0; pair < count; pair++) begin
      int offset = start + 30 + pair * 4;
      int connection = {frame[offset], frame[offset + 1]};
      bit [15:0] value = {frame[offset + 2], frame[offset + 3]};
      bit [15:0] ahead = value - limit[connection];
      credit_pairs++;
      if (connection >= CONNECTIONS) begin
        complain($sformatf("credit for connection %0d", connection));
        continue;
      end
      if (!limit_known[connection] || (ahead != 0 && ahead < 16'd32768)) begin
        if (verbose != 0)
          $display("%t port %0d credit connection %0d limit %0d", $realtime, PORT, connection,
                   value);
        limit[connection] = value;
        limit_known[connection] = 1;
      end
    end
  endtask

endmodule
