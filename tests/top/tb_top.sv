// Top-level testbench

`timescale 1ns / 1ps

module tb_top;
  import rbm_pkg::*;

  // reference model
  import "DPI-C" function string ref_error();
  import "DPI-C" function void ref_reset();
  import "DPI-C" function int ref_segment_enter(int port, int sync, int connection, int message,
                                                int index, int sequence_number, int length,
                                                int first, int last);
  import "DPI-C" function int ref_segment_response(int port, int code, int completion_valid,
                                                   int ring, int abort_previous, int has_entry,
                                                   int handle, int connection, int length,
                                                   int first, int last, int status,
                                                   output int kind);
  import "DPI-C" function int ref_offer(int bank, int handle);
  import "DPI-C" function int ref_claim(int bank, int index, int connection);
  import "DPI-C" function int ref_bank_return(int bank, int handle);
  import "DPI-C" function int ref_bank_event(int bank, int verdict);
  import "DPI-C" function int ref_bank_credit(int bank, int connection);
  import "DPI-C" function int ref_append(int bank, longint cycle);
  import "DPI-C" function int ref_credit_return(int connection);
  import "DPI-C" function int ref_credit_pop(int port, int connection, int limit);
  import "DPI-C" function int ref_config_write(int connection, int enable, int port,
                                               int consumer, int window);
  import "DPI-C" function int ref_config_done(int refused);
  import "DPI-C" function int ref_port_abort(int port, int connection);
  import "DPI-C" function int ref_record_port(int connection);
  import "DPI-C" function void ref_count(int counter, int amount);
  import "DPI-C" function longint ref_counter(int counter);
  import "DPI-C" function string ref_counter_name(int counter);
  import "DPI-C" function int ref_free_total();
  import "DPI-C" function int ref_window_sum();
  import "DPI-C" function void ref_connection(int connection, output int enable,
                                              output int port, output int consumer,
                                              output int window, output int outstanding,
                                              output int expected, output int limit,
                                              output int open);
  import "DPI-C" function int ref_high_water(int connection);
  import "DPI-C" function int ref_read_and_clear(int connection);
  import "DPI-C" function void ref_clear_high_water(int connection);
  import "DPI-C" function void ref_clear_high_water_all();

`include "top_pins.svh"
`include "top_registers.svh"

  // block activity copied out of the hierarchy
  logic              core_clk;
  logic              core_rst_n;
  logic              engine_segment_valid [4][2];
  logic              engine_segment_ready [4][2];
  segment_t          engine_segment [4][2];
  logic              engine_response_valid [4][2];
  segment_response_t engine_response [4][2];
  logic              engine_return_valid [4];
  logic              engine_return_ready [4];
  logic [11:0]       engine_return_connection [4];
  logic              engine_credit_valid [4][2];
  logic              engine_credit_ready [4][2];
  logic [11:0]       engine_credit_connection [4][2];
  logic [15:0]       engine_credit_limit [4][2];
  logic              engine_abort_valid [4];
  logic              engine_abort_ready [4];
  completion_t       engine_abort [4];
  logic              engine_port_down [4][2];
  logic              engine_register_valid [4];
  logic              engine_register_ready [4];
  logic              engine_register_write [4];
  logic              engine_register_clear [4];
  logic [11:0]       engine_register_connection [4];
  connection_config_t engine_register_config [4];
  logic              engine_register_done [4];
  logic              engine_register_refused [4];
  logic              engine_step_valid [4];
  logic [9:0]        engine_step_address [4];
  logic              bank_return_valid [8];
  logic              bank_return_ready [8];
  handle_t           bank_return_handle [8];
  logic              bank_claim_valid [8];
  logic              bank_claim_ready [8];
  logic [11:0]       bank_claim_index [8];
  logic [11:0]       bank_claim_connection [8];
  logic              engine_prefetch_valid [4];
  logic              engine_prefetch_ready [4];
  handle_t           engine_prefetch_handle [4];
  logic              bank_append_valid [8];
  logic              bank_credit_valid [8];
  logic              bank_credit_ready [8];
  logic [11:0]       bank_credit_connection [8];
  logic [12:0]       bank_free_count [8];
  logic [12:0]       bank_inflight_count [8];
  bank_events_t      bank_events [8];
  logic              bank_ready [8];
  logic              port_completion_valid [2];
  logic              port_completion_ready [2];
  completion_t       port_completion [2];

  assign core_clk = dut.u_rbm.clk;

  // Copy the taps at the falling edge, inside the sampling process, so that every value is the
  // settled one of that core cycle. Variables declared in the sampling process are automatic,
  // because a static initializer there runs once only and read connection 0 on every cycle.
  task automatic sample_taps();
    core_rst_n = dut.u_rbm.rst_n;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 2; p++) begin
        engine_segment_valid[k][p] = dut.u_rbm.engine_segment_valid[k][p];
        engine_segment_ready[k][p] = dut.u_rbm.engine_segment_ready[k][p];
        engine_segment[k][p] = dut.u_rbm.request[p];
        engine_response_valid[k][p] = dut.u_rbm.engine_response_valid[k][p];
        engine_response[k][p] = dut.u_rbm.engine_response[k][p];
        engine_credit_valid[k][p] = dut.u_rbm.engine_credit_valid[k][p];
        engine_credit_ready[k][p] = dut.u_rbm.engine_credit_ready[k][p];
        engine_credit_connection[k][p] = dut.u_rbm.engine_credit_connection[k][p];
        engine_credit_limit[k][p] = dut.u_rbm.engine_credit_limit[k][p];
        engine_port_down[k][p] = dut.u_rbm.engine_port_down[p];
      end
      engine_prefetch_valid[k] = dut.u_rbm.prefetch_valid[k];
      engine_prefetch_ready[k] = dut.u_rbm.prefetch_ready[k];
      engine_prefetch_handle[k] = dut.u_rbm.prefetch_handle[k];
      // Take credit returns behind the skid buffers, where the engine's arbiter takes them.
      engine_return_valid[k] = dut.u_rbm.engine_return_valid[k];
      engine_return_ready[k] = dut.u_rbm.engine_return_ready[k];
      engine_return_connection[k] = dut.u_rbm.engine_return_connection[k];
      engine_abort_valid[k] = dut.u_rbm.abort_valid[k];
      engine_abort_ready[k] = dut.u_rbm.abort_ready[k];
      engine_abort[k] = dut.u_rbm.abort[k];
      engine_register_valid[k] = dut.u_rbm.register_valid[k];
      engine_register_ready[k] = dut.u_rbm.register_ready[k];
      engine_register_write[k] = dut.u_rbm.register_write;
      engine_register_clear[k] = dut.u_rbm.register_clear;
      engine_register_connection[k] = dut.u_rbm.register_connection;
      engine_register_config[k] = dut.u_rbm.register_config;
      engine_register_done[k] = dut.u_rbm.register_done[k];
      engine_register_refused[k] = dut.u_rbm.register_refused[k];
    end

    // steps of the high-water clear, taken at the engines' arbiters
    engine_step_valid[0] = dut.u_rbm.g_engine[0].u_engine.walk_grant;
    engine_step_valid[1] = dut.u_rbm.g_engine[1].u_engine.walk_grant;
    engine_step_valid[2] = dut.u_rbm.g_engine[2].u_engine.walk_grant;
    engine_step_valid[3] = dut.u_rbm.g_engine[3].u_engine.walk_grant;
    engine_step_address[0] = dut.u_rbm.g_engine[0].u_engine.walk_address;
    engine_step_address[1] = dut.u_rbm.g_engine[1].u_engine.walk_address;
    engine_step_address[2] = dut.u_rbm.g_engine[2].u_engine.walk_address;
    engine_step_address[3] = dut.u_rbm.g_engine[3].u_engine.walk_address;

    for (int b = 0; b < 8; b++) begin
      bank_return_valid[b] = dut.u_rbm.bank_return_valid[b];
      bank_return_ready[b] = dut.u_rbm.bank_return_ready[b];
      bank_return_handle[b] = dut.u_rbm.bank_return_handle[b];
      bank_claim_valid[b] = dut.u_rbm.bank_claim_valid[b];
      bank_claim_ready[b] = dut.u_rbm.bank_claim_ready[b];
      bank_claim_index[b] = dut.u_rbm.bank_claim_index[b];
      bank_claim_connection[b] = dut.u_rbm.bank_claim_connection[b];
      bank_append_valid[b] = dut.u_rbm.append_valid[b];
      bank_credit_valid[b] = dut.u_rbm.bank_credit_valid[b];
      bank_credit_ready[b] = dut.u_rbm.bank_credit_ready[b];
      bank_credit_connection[b] = dut.u_rbm.bank_credit_connection[b];
      bank_free_count[b] = dut.u_rbm.free_count[b];
      bank_inflight_count[b] = dut.u_rbm.inflight_count[b];
      bank_events[b] = dut.u_rbm.bank_events[b];
      bank_ready[b] = dut.u_rbm.bank_ready[b];
    end

    for (int p = 0; p < 2; p++) begin
      port_completion_valid[p] = dut.u_rbm.completion_valid[p];
      port_completion_ready[p] = dut.u_rbm.completion_ready[p];
      port_completion[p] = dut.u_rbm.completion[p];
    end
  endtask

  // per-cycle trace of the block's ports, for the cell comparison
  int trace_file = 0;

  // checks switched off around resets and lost payloads
  bit checks_on = 1;
  bit payload_check_on = 1;

  // grants remembered for the payload check
  typedef struct {
    bit        valid;
    bit        lost;
    int        connection;
    bit [15:0] sequence_number;
    int        length;
  } grant_t;

  grant_t grants [32768];
  bit [15:0] grant_generation [32768];
  longint port_grants [2];
  real    port_grant_time [2];
  longint core_cycle = 0;
  longint payload_checks = 0;
  longint grants_seen = 0;
  longint returns_seen = 0;
  bit     in_reset = 0;

  // The checks start at the first core reset, because the taps hold power-up values until then.
  bit     core_reset_seen = 0;
  bit     register_write_pending [4];
  bit [15:0] last_sequence [2];

  function automatic void check_payload(int id);
    grant_t entry = grants[id];
    if (!entry.valid || entry.lost) return;
    for (int word = 0; word < (entry.length + 3) / 4; word++) begin
      logic [31:0] seen = u_sdram.peek(27'(id * 2048 + word * 4));
      for (int lane = 0; lane < 4 && word * 4 + lane < entry.length; lane++) begin
        byte unsigned expected = u_phy0.payload_byte(entry.connection, entry.sequence_number,
                                                     word * 4 + lane);
        if (seen[lane*8 +: 8] != expected) begin
          check_fail($sformatf("payload of buffer %0d (connection %0d sequence %0d) byte %0d is %h, sent %h",
                               id, entry.connection, entry.sequence_number, word * 4 + lane,
                               seen[lane*8 +: 8], expected));
          return;
        end
      end
    end
    payload_checks++;
  endfunction

  function automatic void model_call(int result);
    if (result != 0) check_fail(ref_error());
  endfunction

  // Operations of each engine in the order of its arbiter. A segment's response and a register
  // command's result leave the pipeline the same number of cycles after their issue, so
  // everything that issues behind a segment is handed to the model only once that segment has
  // been answered. The high-water marks depend on exactly this order.
  typedef enum byte {
    ORDER_SEGMENT,
    ORDER_RETURN,
    ORDER_WRITE,
    ORDER_READ,
    ORDER_READ_CLEAR,
    ORDER_STEP
  } order_kind_t;

  typedef struct {
    order_kind_t        kind;
    int                 port;
    int                 connection;
    connection_config_t setting;
    longint             cycle;
  } ordered_t;

  ordered_t engine_order [4][$];

  // the model's record at the last read or read-and-clear, for the checks of its registers
  typedef struct {
    bit  valid;
    bit  clear;
    int  connection;
    int  expected;
    int  limit;
    int  outstanding;
    int  window;
    int  high_water;
    real time_ns;
  } command_record_t;

  command_record_t command_record;

  // high-water clear steps seen since the last walk_reset()
  int high_water_clears = 0;
  int walk_steps [4];
  int walk_repeats [4];
  bit walk_seen [4][1024];
  bit steps_to_model = 1;

  // issue distances between a grant and a clear of H (read-and-clear or step) on one connection
  longint last_grant_issue [4096] = '{default: -100};
  longint last_clear_issue [4096] = '{default: -100};
  int     spacing_before [1:6];
  int     spacing_after [1:6];

  function automatic string spacing_text(int counts [1:6]);
    string text = "";
    for (int distance = 1; distance <= 6; distance++) text = {text, $sformatf(" %0d", counts[distance])};
    return text;
  endfunction

  function automatic void walk_reset();
    for (int k = 0; k < 4; k++) begin
      walk_steps[k] = 0;
      walk_repeats[k] = 0;
      foreach (walk_seen[k][address]) walk_seen[k][address] = 0;
    end
  endfunction

  function automatic void apply_ordered(ordered_t operation);
    int enable, port, consumer, window, outstanding, expected, limit, open;
    case (operation.kind)
      ORDER_RETURN: model_call(ref_credit_return(operation.connection));
      ORDER_WRITE:
        void'(ref_config_write(operation.connection, operation.setting.enable,
                               operation.setting.port, operation.setting.consumer,
                               operation.setting.window));
      ORDER_READ, ORDER_READ_CLEAR: begin
        ref_connection(operation.connection, enable, port, consumer, window, outstanding,
                       expected, limit, open);
        command_record.valid = 1;
        command_record.clear = operation.kind == ORDER_READ_CLEAR;
        command_record.connection = operation.connection;
        command_record.expected = expected;
        command_record.limit = limit;
        command_record.outstanding = outstanding;
        command_record.window = window;
        command_record.high_water = operation.kind == ORDER_READ_CLEAR
                                    ? ref_read_and_clear(operation.connection)
                                    : ref_high_water(operation.connection);
        command_record.time_ns = $realtime;
      end
      ORDER_STEP: if (steps_to_model) ref_clear_high_water(operation.connection);
      default: check_fail("segment handed to the model out of its order");
    endcase
    if (operation.kind inside {ORDER_READ_CLEAR, ORDER_STEP}) begin
      longint distance = operation.cycle - last_grant_issue[operation.connection];
      if (distance >= 1 && distance <= 6) spacing_before[distance]++;
      last_clear_issue[operation.connection] = operation.cycle;
    end
  endfunction

  // queue an operation at its issue, or hand it over when no segment is ahead of it
  function automatic void order(int engine, ordered_t operation);
    if (operation.kind != ORDER_SEGMENT && engine_order[engine].size() == 0)
      apply_ordered(operation);
    else
      engine_order[engine].push_back(operation);
  endfunction

  // A segment of the engine was answered: it must be the oldest one, and what issued behind it
  // goes to the model up to the next segment.
  function automatic void answered(int engine, int port, bit granted);
    ordered_t segment;
    if (engine_order[engine].size() == 0 || engine_order[engine][0].kind != ORDER_SEGMENT ||
        engine_order[engine][0].port != port) begin
      check_fail($sformatf("engine %0d answered port %0d out of its issue order", engine, port));
      return;
    end
    segment = engine_order[engine].pop_front();
    if (granted) begin
      longint distance = segment.cycle - last_clear_issue[segment.connection];
      if (distance >= 1 && distance <= 6) spacing_after[distance]++;
      last_grant_issue[segment.connection] = segment.cycle;
    end
    while (engine_order[engine].size() > 0 && engine_order[engine][0].kind != ORDER_SEGMENT)
      apply_ordered(engine_order[engine].pop_front());
  endfunction

  function automatic bit register_queued(int engine);
    foreach (engine_order[engine][i])
      if (engine_order[engine][i].kind inside {ORDER_WRITE, ORDER_READ, ORDER_READ_CLEAR})
        return 1;
    return 0;
  endfunction

  // Sample at the falling edge, where every core-clock handshake of the next rising edge is
  // settled, and hand the events to the model in a fixed order.
  always @(negedge core_clk) begin
    int free_sum;
    int inflight_sum;
    core_cycle++;
    sample_taps();

    // rebuild the model once for each core reset
    if (!core_rst_n) begin
      if (!in_reset) begin
        $display("%t core reset seen, model rebuilt", $realtime);
        ref_reset();
        foreach (grants[i]) grants[i].valid = 0;
        for (int k = 0; k < 4; k++) engine_order[k].delete();
        command_record.valid = 0;
      end
      in_reset = 1;
      core_reset_seen = 1;
    end else if (checks_on && core_reset_seen) begin
      in_reset = 0;

      // returns, verdicts and appends in the banks
      for (int b = 0; b < 8; b++) begin
        if (bank_return_valid[b] && bank_return_ready[b]) begin
          automatic int verdict = ref_bank_return(b, bank_return_handle[b]);
          returns_seen++;
          if (verdict == 0 && payload_check_on) check_payload(int'(bank_return_handle[b].id));
          if (verdict == 0) grants[bank_return_handle[b].id].valid = 0;
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (bank_events[b].accepted) model_call(ref_bank_event(b, 0));
        if (bank_events[b].not_granted) model_call(ref_bank_event(b, 1));
        if (bank_events[b].stale) model_call(ref_bank_event(b, 2));
        if ($countones(bank_events[b]) > 1) check_fail($sformatf("bank %0d two verdicts at once", b));
        if (bank_append_valid[b]) model_call(ref_append(b, core_cycle));
      end
      // The banks offer ahead of the allocator, so the free order is checked where
      // the allocator hands a buffer to an engine.
      for (int k = 0; k < 4; k++)
        if (engine_prefetch_valid[k] && engine_prefetch_ready[k])
          model_call(ref_offer(int'(engine_prefetch_handle[k].id) % 8, engine_prefetch_handle[k]));

      // responses, then new segments
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < 2; p++)
          if (engine_response_valid[k][p]) begin
            automatic segment_response_t response = engine_response[k][p];
            automatic completion_t completion = response.completion;
            int kind;
            model_call(ref_segment_response(p, response.code, response.completion_valid,
                                            completion.ring, completion.abort_previous,
                                            completion.has_entry, completion.handle,
                                            completion.connection, completion.length,
                                            completion.first, completion.last,
                                            completion.status, kind));
            answered(k, p, response.code == RSP_GRANT);
            if (response.code == RSP_GRANT) begin
              grants_seen++;
              port_grants[p]++;
              port_grant_time[p] = $realtime;
              grant_generation[completion.handle.id] = completion.handle.generation;
              grants[completion.handle.id].valid = 1;
              grants[completion.handle.id].lost = 0;
              grants[completion.handle.id].connection = completion.connection;
              grants[completion.handle.id].sequence_number = last_sequence[p];
              grants[completion.handle.id].length = completion.length;
            end
          end
      for (int b = 0; b < 8; b++)
        if (bank_claim_valid[b] && bank_claim_ready[b])
          model_call(ref_claim(b, bank_claim_index[b], bank_claim_connection[b]));
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < 2; p++)
          if (engine_segment_valid[k][p] && engine_segment_ready[k][p]) begin
            automatic segment_t segment = engine_segment[k][p];
            if (segment.connection % 4 != k)
              check_fail($sformatf("connection %0d dispatched to engine %0d", segment.connection, k));
            last_sequence[p] = segment.sequence_number;
            model_call(ref_segment_enter(p, segment.kind, segment.connection, segment.message,
                                         segment.index, segment.sequence_number, segment.length,
                                         segment.first, segment.last));
            order(k, '{kind: ORDER_SEGMENT, port: p, connection: segment.connection,
                       setting: '0, cycle: core_cycle});
          end

      // credit returns and credit updates
      for (int k = 0; k < 4; k++)
        if (engine_return_valid[k] && engine_return_ready[k])
          order(k, '{kind: ORDER_RETURN, port: 0, connection: engine_return_connection[k],
                     setting: '0, cycle: core_cycle});
      for (int b = 0; b < 8; b++)
        if (bank_credit_valid[b] && bank_credit_ready[b])
          model_call(ref_bank_credit(b, bank_credit_connection[b]));
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < 2; p++)
          if (engine_credit_valid[k][p] && engine_credit_ready[k][p])
            model_call(ref_credit_pop(p, engine_credit_connection[k][p],
                                      engine_credit_limit[k][p]));

      // configuration commands
      for (int k = 0; k < 4; k++) begin
        if (engine_register_valid[k] && engine_register_ready[k]) begin
          automatic order_kind_t command = engine_register_write[k] ? ORDER_WRITE
                                         : engine_register_clear[k] ? ORDER_READ_CLEAR : ORDER_READ;
          register_write_pending[k] = engine_register_write[k];
          order(k, '{kind: command, port: 0, connection: engine_register_connection[k],
                     setting: engine_register_config[k], cycle: core_cycle});
        end
        if (engine_register_done[k] && register_queued(k))
          check_fail($sformatf("engine %0d register result ahead of a segment issued before the command", k));
        if (engine_register_done[k] && register_write_pending[k]) begin
          model_call(ref_config_done(engine_register_refused[k]));
          register_write_pending[k] = 0;
        end
      end

      // high-water clear steps
      for (int k = 0; k < 4; k++)
        if (engine_step_valid[k]) begin
          automatic int address = int'(engine_step_address[k]);
          if (high_water_clears == 0)
            check_fail($sformatf("engine %0d high-water clear step with no clear written", k));
          walk_steps[k]++;
          if (walk_seen[k][address]) walk_repeats[k]++;
          walk_seen[k][address] = 1;
          order(k, '{kind: ORDER_STEP, port: 0, connection: address * 4 + k, setting: '0,
                     cycle: core_cycle});
        end

      // port-down aborts
      for (int k = 0; k < 4; k++)
        if (engine_abort_valid[k] && engine_abort_ready[k]) begin
          automatic completion_t abort = engine_abort[k];
          automatic int port = ref_record_port(abort.connection);
          if (abort.status != CPL_PORT_DOWN || abort.handle != NULL_HANDLE)
            check_fail($sformatf("abort of connection %0d with status %0d handle %h",
                                 abort.connection, abort.status, abort.handle));
          if (!engine_port_down[k][port])
            check_fail($sformatf("abort of connection %0d while port %0d is up",
                                 abort.connection, port));
          model_call(ref_port_abort(port, abort.connection));
        end

      // frames lost to a receive reset
      for (int p = 0; p < 2; p++)
        if (port_completion_valid[p] && port_completion_ready[p] &&
            port_completion[p].status == CPL_FRAME_LOST) begin
          grants[port_completion[p].handle.id].lost = 1;
          ref_count(COUNTER_FRAME_LOST, 1);
        end

      // nothing accepted or offered while the block initializes
      if (!dut.u_rbm.block_ready)
        for (int p = 0; p < 2; p++) begin
          if (dut.u_rbm.segment_valid[p] && dut.u_rbm.segment_ready[p])
            check_fail($sformatf("port %0d segment accepted while the block initializes", p));
          if (dut.u_rbm.response_valid[p] || dut.u_rbm.credit_valid[p])
            check_fail($sformatf("port %0d response or credit offered while the block initializes", p));
        end

      // free plus in flight is the pool, in every bank and in total
      free_sum = 0;
      inflight_sum = 0;
      for (int b = 0; b < 8; b++) begin
        free_sum += int'(bank_free_count[b]);
        inflight_sum += int'(bank_inflight_count[b]);
        if (bank_ready[b] && int'(bank_free_count[b]) + int'(bank_inflight_count[b]) != 4096)
          check_fail($sformatf("bank %0d free %0d + in flight %0d is not 4096", b,
                               bank_free_count[b], bank_inflight_count[b]));
      end
      if (bank_ready[0] && free_sum + inflight_sum != 32768)
        check_fail($sformatf("free %0d + in flight %0d is not 32768", free_sum, inflight_sum));
    end

    write_trace();

    if (check_errors > check_limit) begin
      $display("FAIL: more than %0d check errors", check_limit);
      finish(1);
    end
  end



  initial begin
    string path;
    if ($value$plusargs("trace_file=%s", path)) begin
      trace_file = $fopen(path, "w");
      if (trace_file == 0) $fatal(1, "FAIL: cannot open trace file %s", path);
    end
  end

  task automatic write_trace();
    if (trace_file != 0) begin
      $fwrite(trace_file, "%0d %b %h %h %h %h %h %h %h\n", core_cycle, core_rst_n,
              {dut.u_rbm.apb_psel, dut.u_rbm.apb_penable, dut.u_rbm.apb_pwrite,
               dut.u_rbm.apb_paddr, dut.u_rbm.apb_pwdata, dut.u_rbm.apb_prdata,
               dut.u_rbm.apb_pready, dut.u_rbm.apb_pslverr},
              {dut.u_rbm.segment_valid[0], dut.u_rbm.segment_ready[0], dut.u_rbm.segment[0],
               dut.u_rbm.segment_valid[1], dut.u_rbm.segment_ready[1], dut.u_rbm.segment[1]},
              {dut.u_rbm.response_valid[0], dut.u_rbm.response[0],
               dut.u_rbm.response_valid[1], dut.u_rbm.response[1]},
              {dut.u_rbm.completion_valid[0], dut.u_rbm.completion_ready[0],
               dut.u_rbm.completion[0], dut.u_rbm.completion_valid[1],
               dut.u_rbm.completion_ready[1], dut.u_rbm.completion[1]},
              {dut.u_rbm.credit_valid[0], dut.u_rbm.credit_ready[0],
               dut.u_rbm.credit_connection[0], dut.u_rbm.credit_limit[0],
               dut.u_rbm.credit_valid[1], dut.u_rbm.credit_ready[1],
               dut.u_rbm.credit_connection[1], dut.u_rbm.credit_limit[1],
               dut.u_rbm.port_down[0], dut.u_rbm.port_down[1], dut.u_rbm.abort_done[0],
               dut.u_rbm.abort_done[1]},
              {dut.u_rbm.memory_cmd_valid, dut.u_rbm.memory_cmd_ready,
               dut.u_rbm.memory_cmd_write, dut.u_rbm.memory_cmd_address,
               dut.u_rbm.memory_cmd_length, dut.u_rbm.memory_write_valid,
               dut.u_rbm.memory_write_ready, dut.u_rbm.memory_write_data,
               dut.u_rbm.memory_read_valid, dut.u_rbm.memory_read_data,
               dut.u_rbm.memory_read_error},
              {dut.u_rbm.cq_producer[0], dut.u_rbm.cq_producer[1], dut.u_rbm.cq_producer[2],
               dut.u_rbm.cq_producer[3], dut.u_rbm.cq_ready[0], dut.u_rbm.cq_ready[1],
               dut.u_rbm.cq_ready[2], dut.u_rbm.cq_ready[3], dut.u_rbm.cq_size_log2[0],
               dut.u_rbm.cq_size_log2[1], dut.u_rbm.cq_size_log2[2], dut.u_rbm.cq_size_log2[3],
               dut.u_rbm.cq_consumer_write[0], dut.u_rbm.cq_consumer[0],
               dut.u_rbm.cq_consumer_write[1], dut.u_rbm.cq_consumer[1],
               dut.u_rbm.rr_producer_write[0], dut.u_rbm.rr_producer[0],
               dut.u_rbm.rr_producer_write[1], dut.u_rbm.rr_producer[1],
               dut.u_rbm.rr_size_log2[0], dut.u_rbm.rr_size_log2[1], dut.u_rbm.rr_size_log2[2],
               dut.u_rbm.rr_enable[0], dut.u_rbm.rr_enable[1], dut.u_rbm.rr_enable[2]});
    end
  endtask

  // the model's view of a connection, for a drain that times out
  function automatic string credit_detail(int connection);
    int enable, port, consumer, window, outstanding, expected, limit, open;
    ref_connection(connection, enable, port, consumer, window, outstanding, expected, limit, open);
    return $sformatf(" (model W %0d E %0d O %0d L %0d)", window, expected, outstanding, limit);
  endfunction

  // compare every connection's record and the counters with the model
  task automatic compare_state();
    bit [31:0] value;
    bit [31:0] state0;
    bit [31:0] state1;
    bit refused;
    int mismatches = 0;

    foreach (active[i]) begin
      int connection = active[i];
      int enable, port, consumer, window, outstanding, expected, limit, open;
      bit [15:0] sender_next;
      bit [15:0] sender_limit;
      ref_connection(connection, enable, port, consumer, window, outstanding, expected, limit,
                     open);
      write_register(REG_CONN_INDEX, 32'(connection));
      write_register(REG_CONN_COMMAND, COMMAND_READ);
      wait_command(refused);
      read_register(REG_CONN_STATE0, state0);
      read_register(REG_CONN_STATE1, state1);
      sender_next = port == 0 ? u_phy0.next_sequence[connection] : u_phy1.next_sequence[connection];
      sender_limit = port == 0 ? u_phy0.limit[connection] : u_phy1.limit[connection];
      if (state0[15:0] != 16'(expected) || state0[31:16] != 16'(limit) ||
          state1[14:0] != 15'(outstanding) || state1[30:16] != 15'(window)) begin
        check_fail($sformatf("connection %0d registers E %0d L %0d O %0d W %0d, model E %0d L %0d O %0d W %0d",
                             connection, state0[15:0], state0[31:16], state1[14:0],
                             state1[30:16], expected, limit, outstanding, window));
        mismatches++;
      end
      if (outstanding != 0 || 16'(limit) != 16'(expected + window) ||
          sender_limit != 16'(limit) || sender_next != 16'(expected)) begin
        check_fail($sformatf("connection %0d credit not back: O %0d E %0d L %0d W %0d, sender next %0d limit %0d",
                             connection, outstanding, expected, limit, window, sender_next,
                             sender_limit));
        mismatches++;
      end
    end
    $display("%t %0d connection records compared, %0d mismatches", $realtime, active.size(),
             mismatches);

    // malformed returns are counted from the emulators' own counters
    for (int emulator = 0; emulator < 2; emulator++) begin
      read_register(emulator_register(emulator, 16'h1C), value);
      ref_count(COUNTER_RETURN_MALFORMED, int'(value));
    end

    for (int counter = 0; counter < COUNTER_COUNT; counter++) begin
      read_register(REG_COUNTERS + 16'(counter * 4), value);
      if (longint'(value) != ref_counter(counter))
        check_fail($sformatf("counter %s reads %0d, model %0d", ref_counter_name(counter),
                             value, ref_counter(counter)));
      else
        $display("  %-20s %0d", ref_counter_name(counter), value);
    end

    // snapshot of the pool
    write_register(REG_SNAPSHOT, 32'd1);
    read_register(REG_FREE_TOTAL, value);
    if (value != 32'(ref_free_total()))
      check_fail($sformatf("FREE_TOTAL %0d, model %0d", value, ref_free_total()));
    read_register(REG_INFLIGHT_TOTAL, value);
    if (value != 32'(32768 - ref_free_total()))
      check_fail($sformatf("INFLIGHT_TOTAL %0d, model %0d", value, 32768 - ref_free_total()));
    read_register(REG_WINDOW_SUM, value);
    if (value != 32'(ref_window_sum()))
      check_fail($sformatf("WINDOW_SUM %0d, model %0d", value, ref_window_sum()));
  endtask

  // port counters, for the log
  task automatic report_ports();
    bit [31:0] value;
    bit [31:0] status;
    read_register(REG_STATUS, status);
    $display("%t STATUS %h, engine 0 ready %b, bank 0 ready %b, bank 0 rst_n %b, free %0d",
             $realtime, status, dut.u_rbm.g_engine[0].u_engine.ready, bank_ready[0],
             dut.u_rbm.g_bank[0].u_bank.rst_n, bank_free_count[0]);
    for (int port = 0; port < 2; port++) begin
      string line = $sformatf("port %0d:", port);
      for (int offset = 0; offset <= 16'h18; offset += 4) begin
        read_register(16'h1100 + 16'(port * 64 + offset), value);
        line = {line, $sformatf(" %0d", value)};
      end
      $display("%s (link, frames, CRC errors, overflow, down drops, bad header, credit frames)",
               line);
    end
  endtask

  // ring indexes and emulator counters, for the log
  task automatic report_rings();
    bit [31:0] producer;
    bit [31:0] consumer;
    bit [31:0] value;
    for (int ring = 0; ring < 4; ring++) begin
      read_register(cq_control(ring) + 16'h8, producer);
      read_register(cq_control(ring) + 16'hC, consumer);
      $display("%t completion ring %0d producer %0d consumer %0d", $realtime, ring, producer,
               consumer);
    end
    for (int ring = 0; ring < 3; ring++) begin
      read_register(rr_control(ring) + 16'h8, producer);
      read_register(rr_control(ring) + 16'hC, consumer);
      $display("%t return ring %0d producer %0d consumer %0d", $realtime, ring, producer,
               consumer);
    end
    for (int emulator = 0; emulator < 2; emulator++) begin
      string line = $sformatf("emulator %0d:", emulator);
      for (int offset = 16'h10; offset <= 16'h20; offset += 4) begin
        read_register(emulator_register(emulator, offset), value);
        line = {line, $sformatf(" %0d", value)};
      end
      $display("%s (returned, duplicates, stale, malformed, completions)", line);
    end
  endtask

  // power-up and configuration shared by every scenario
  task automatic bring_up();
    bit [31:0] value;
    power_up();
    read_register(REG_ID, value);
    if (value != BLOCK_ID) check_fail($sformatf("ID reads %h", value));
    write_register(REG_SWEEP_INTERVAL, 32'd64);
    setup_rings();
  endtask

  task automatic finish_checks(string scenario);
    int total = check_errors + u_sdram.errors + u_phy0.errors + u_phy1.errors + u_host.errors;
    $display("%t grants %0d, returns %0d, payloads checked %0d, frames sent %0d + %0d",
             $realtime, grants_seen, returns_seen, payload_checks, u_phy0.frames_sent,
             u_phy1.frames_sent);
    $display("errors: checks %0d, sdram %0d, phy %0d + %0d, host %0d", check_errors,
             u_sdram.errors, u_phy0.errors, u_phy1.errors, u_host.errors);
    if (grants_seen == 0) begin
      $display("FAIL: %s saw no grant", scenario);
      total++;
    end else if (total == 0) begin
      $display("PASS: %s", scenario);
    end else begin
      $display("FAIL: %s", scenario);
    end
    finish(total != 0);
  endtask

  // A coverage run ends with $finish even on a failure, because only then is its coverage
  // written. Its log still carries the PASS or FAIL line.
  task automatic finish(bit failed);
`ifdef COVERAGE_RUN
    $finish;
`else
    if (failed) $fatal(1, "FAIL");
    $finish;
`endif
  endtask

  // Bring the block back after a core reset: tables and rings are rebuilt from scratch, and
  // the senders start again from sequence 0 because every record is cleared.
  task automatic restart_after_core_reset(int count, int window);
    traffic(0);
    #(2000);
    u_phy0.requests.delete();
    u_phy1.requests.delete();
    u_phy0.reset_connections();
    u_phy1.reset_connections();
    wait_ready();
    write_register(REG_SWEEP_INTERVAL, 32'd64);
    setup_rings();
    check_ring_cleared(0);
    open_connections(count, window);
  endtask

  // Ring 0 held first-pass entries before the reset; none may still carry the
  // phase of a new completion once the ring is ready again.
  task automatic check_ring_cleared(int ring);
    bit [31:0] words[$];
    int stale_entries;
    u_host.memory_read(32'h0400_0000 + 32'(ring) * 32'h8_0000, 2048, words);
    stale_entries = 0;
    for (int entry = 0; entry < 1024; entry++)
      if (words[2 * entry + 1][31]) stale_entries++;
    if (words.size() != 2048)
      check_fail($sformatf("ring %0d read returned %0d words", ring, words.size()));
    else if (stale_entries != 0)
      check_fail($sformatf("ring %0d holds %0d entries with the phase of a new completion after the core reset",
                           ring, stale_entries));
    else
      $display("%t ring %0d holds no entry that could pass for a new completion", $realtime, ring);
  endtask

  // Pulse or hold one domain reset over the bridge and wait until its synchronized release.
  task automatic domain_reset(string domain, real hold_ns);
    int bit_index;
    case (domain)
      "core": bit_index = 0;
      "mem": bit_index = 1;
      "rx0": bit_index = 2;
      "rx1": bit_index = 3;
      "tx0": bit_index = 4;
      "tx1": bit_index = 5;
      "usb": bit_index = 6;
      default: begin
        check_fail($sformatf("unknown reset %s", domain));
        return;
      end
    endcase
    $display("%t %s reset asserted", $realtime, domain);
    // A core reset, or a transmit reset of its port, cuts a credit frame in flight short
    if (domain == "core" || domain == "tx0" || domain == "tx1") begin
      fork
        begin
          if (domain != "tx1") u_phy0.cut_allowed = 1;
          if (domain != "tx0") u_phy1.cut_allowed = 1;
          #(10000 + (domain == "core" ? 0.0 : hold_ns));
          u_phy0.cut_allowed = 0;
          u_phy1.cut_allowed = 0;
        end
      join_none
    end
    if (bit_index == 0 || bit_index == 6) begin
      write_register(REG_RESET_CONTROL, 32'(1) << bit_index);
    end else begin
      write_register(REG_RESET_CONTROL, 32'(1) << bit_index);
      #(hold_ns);
      write_register(REG_RESET_CONTROL, 32'd0);
    end
  endtask

  // wait for a counter to reach a value, or fail
  task automatic wait_counter(int counter, bit [31:0] target, real timeout_ns, string what);
    bit [31:0] value;
    real start = $realtime;
    do begin
      #(2000);
      read_counter(counter, value);
    end while (value < target && $realtime - start < timeout_ns);
    if (value < target)
      check_fail($sformatf("%s: %s reads %0d, expected at least %0d", what,
                           ref_counter_name(counter), value, target));
  endtask

  task automatic scenario_resets();
    string domains[$] = '{"mem", "rx0", "rx1", "tx0", "tx1", "usb", "core"};
    bit [31:0] value;
    bit [31:0] old_handle;
    int old_id = -1;
    bit [31:0] stale_before;

    bring_up();
    open_connections(16, 8);
    set_traffic(0, 200, 10);
    traffic(1);

    foreach (domains[i]) begin
      string domain = domains[i];
      #(20000);
      $display("%t grants %0d, returns %0d before the %s reset", $realtime, grants_seen,
               returns_seen, domain);

      // remember a granted handle for the stale return after the core reset
      if (domain == "core") begin
        foreach (grants[id])
          if (grants[id].valid && old_id < 0) old_id = id;
        old_handle = {grant_generation[old_id], 1'b0, 15'(old_id)};
        $display("%t handle %h held across the core reset", $realtime, old_handle);
        write_register(emulator_register(0, 0), 32'd0);
        write_register(emulator_register(1, 0), 32'd0);
      end

      // The payloads written around a mem reset are lost by design, so only their verdicts
      // are checked until the core reset that clears the memory fault.
      if (domain == "mem") payload_check_on = 0;

      domain_reset(domain, 2000.0);
      wait_release(domain);

      if (domain == "mem") begin
        read_register(REG_MEMORY_STATUS, value);
        if (!value[0]) check_fail("memory fault not raised by the mem reset");
        $display("%t mem reset: fault %0d, recovering with a core reset", $realtime, value[0]);
        domain_reset("core", 0.0);
        wait_release("core");
        restart_after_core_reset(16, 8);
        payload_check_on = 1;
        read_register(REG_MEMORY_STATUS, value);
        if (value[0]) check_fail("memory fault still set after the core reset");
        traffic(1);
      end

      if (domain == "core") begin
        restart_after_core_reset(16, 8);
        traffic(1);

        // Let the buffer be granted again, then return the old handle while it is held. The
        // buffer comes round after about as many grants as its ID, and traffic runs on through
        // the quiet time after the usb reset, so allow up to 2 ms.
        for (int waited = 0; waited < 1000 && !grants[old_id].valid; waited++) #(2000);
        if (!grants[old_id].valid) begin
          check_fail($sformatf("buffer %0d not granted again after the core reset", old_id));
        end else begin
          read_counter(COUNTER_RETURN_STALE, stale_before);
          $display("%t buffer %0d granted again as %h, returning old handle %h", $realtime,
                   old_id, {grant_generation[old_id], 1'b0, 15'(old_id)}, old_handle);
          host_return(old_handle);
          wait_counter(COUNTER_RETURN_STALE, stale_before + 1, 50000.0, "old handle after the core reset");
          $display("%t old handle rejected as stale", $realtime);
        end
        write_register(emulator_register(0, 0), 32'd1);
        write_register(emulator_register(1, 0), 32'd1);
      end
    end

    #(30000);
    traffic(0);
    $display("%t traffic stopped", $realtime);
    report_ports();
    drain(400000.0);
    compare_state();
    finish_checks("resets");
  endtask

  // Wait for the reset of a domain to be released. After a core or usb reset the bridge
  // parser drops words for 1 ms, so the ID read that follows waits in the host model.
  task automatic wait_release(string domain);
    bit [31:0] value;
    case (domain)
      "core": begin
        wait (!dut.core_rst_n);
        @(posedge dut.core_rst_n);
        register_read_after_quiet("core");
      end
      "mem": begin
        wait (!dut.mem_rst_n);
        @(posedge dut.mem_rst_n);
      end
      "rx0": begin
        wait (!dut.rx_rst_n[0]);
        @(posedge dut.rx_rst_n[0]);
      end
      "rx1": begin
        wait (!dut.rx_rst_n[1]);
        @(posedge dut.rx_rst_n[1]);
      end
      "tx0": begin
        wait (!dut.tx_rst_n[0]);
        @(posedge dut.tx_rst_n[0]);
      end
      "tx1": begin
        wait (!dut.tx_rst_n[1]);
        @(posedge dut.tx_rst_n[1]);
      end
      "usb": begin
        wait (!dut.usb_rst_n);
        @(posedge dut.usb_rst_n);
        register_read_after_quiet("usb");
      end
      default: ;
    endcase
    $display("%t %s reset released", $realtime, domain);
  endtask

  task automatic register_read_after_quiet(string domain);
    bit [31:0] value;
    $display("%t %s reset released, host quiet for %.0f us", $realtime, domain,
             u_host.quiet_ns / 1000.0);
    read_register(REG_ID, value);
    if (value != BLOCK_ID)
      check_fail($sformatf("ID read after the %s reset gives %h", domain, value));
    else
      $display("%t ID read after the %s reset and the quiet time", $realtime, domain);
  endtask

  task automatic scenario_port_down();
    bit [31:0] value;
    bit [31:0] aborts_before;
    bit [31:0] lost_before;
    real stop_time;
    real done_time;
    longint port1_grants;

    bring_up();
    open_connections(16, 8);
    set_traffic(0, 200, 5);
    u_phy0.message_segments_maximum = 6;
    traffic(1);
    #(30000);

    // stop the receive clock of port 0 in mid-traffic
    port1_grants = port_grants[1];
    stop_time = $realtime;
    u_phy0.clock_stopped = 1;
    $display("%t port 0 receive clock stopped, %0d open messages in the model", $realtime,
             open_messages(0));
    do begin
      #(5000);
      read_register(16'h1100, value);
    end while (!value[2] && $realtime - stop_time < 1.2e6);
    done_time = $realtime;
    if (!value[2]) check_fail("port 0 abort not done 1.2 ms after its clock stopped");
    else if (done_time - stop_time > 1.0e6)
      check_fail($sformatf("port 0 abort done %.1f us after its clock stopped", (done_time - stop_time) / 1000.0));
    else
      $display("%t port 0 abort done %.1f us after the clock stopped", $realtime,
               (done_time - stop_time) / 1000.0);
    if (open_messages(0) != 0)
      check_fail($sformatf("%0d messages of port 0 still open after the abort", open_messages(0)));
    #(20000);
    if (port_grants[1] - port1_grants < 10)
      check_fail($sformatf("port 1 took only %0d grants while port 0 was down",
                           port_grants[1] - port1_grants));
    else
      $display("%t port 1 took %0d grants while port 0 was down", $realtime,
               port_grants[1] - port1_grants);

    // restart the clock, then open messages right after the port is back
    u_phy0.clock_stopped = 0;
    do begin
      #(2000);
      read_register(16'h1100, value);
    end while (!value[0] && $realtime - done_time < 200000.0);
    if (!value[0]) check_fail("port 0 not up 200 us after its clock restarted");
    read_counter(COUNTER_PORT_ABORTS, aborts_before);
    $display("%t port 0 up again", $realtime);
    #(100000);
    read_counter(COUNTER_PORT_ABORTS, value);
    if (value != aborts_before)
      check_fail($sformatf("PORT_ABORTS moved from %0d to %0d after port 0 came back",
                           aborts_before, value));

    // receive reset during a long payload write: the buffer must come back as frame lost
    set_traffic(1484, 1484, 0);
    read_counter(COUNTER_FRAME_LOST, lost_before);
    for (int attempt = 0; attempt < 20 && ref_counter(COUNTER_FRAME_LOST) == longint'(lost_before); attempt++) begin
      longint seen = port_grants[0];
      wait (port_grants[0] != seen);
      write_register(REG_RESET_CONTROL, 32'(1) << 2);
      #(3000);
      write_register(REG_RESET_CONTROL, 32'd0);
      #(60000);
    end
    if (ref_counter(COUNTER_FRAME_LOST) == longint'(lost_before))
      check_fail("no frame-lost completion from 20 receive resets during long payloads");
    else
      $display("%t %0d frame-lost completions from receive resets", $realtime,
               ref_counter(COUNTER_FRAME_LOST) - longint'(lost_before));

    set_traffic(0, 200, 0);
    #(30000);
    traffic(0);
    $display("%t traffic stopped", $realtime);
    report_ports();
    drain(400000.0);
    compare_state();
    finish_checks("port_down");
  endtask

  function automatic int open_messages(int port);
    int count = 0;
    foreach (active[i]) begin
      int enable, record_port, consumer, window, outstanding, expected, limit, open;
      ref_connection(active[i], enable, record_port, consumer, window, outstanding, expected,
                     limit, open);
      if (record_port == port && open != 0) count++;
    end
    return count;
  endfunction

  // move a connection's expected sequence with in-window syncs, as a sender that skipped ahead
  task automatic advance_sequence(int connection, bit [15:0] target, int step);
    while (u_phy0.next_sequence[connection] != target) begin
      bit [15:0] distance = target - u_phy0.next_sequence[connection];
      bit [15:0] next = distance > 16'(step) ? u_phy0.next_sequence[connection] + 16'(step)
                                             : target;
      u_phy0.send_raw(1, connection, 0, 0, next - 16'd1, 0, 0, 0, 0);
      u_phy0.next_sequence[connection] = next;
      #(3000);
    end
  endtask

  task automatic raw_data(int connection, bit [15:0] message, bit [15:0] index,
                          bit [15:0] sequence_number, bit first, bit last);
    u_phy0.send_raw(0, connection, message, index, sequence_number, 40, first, last, 0);
    #(2000);
  endtask

  task automatic scenario_credit();
    bit refused;
    bit [31:0] value;
    int target = 8;
    bit [15:0] base;

    bring_up();
    open_connections(16, 8);
    set_traffic(0, 160, 5);
    traffic(1);
    #(20000);

    // window cut, raise, disable and enable under traffic
    $display("%t window cut to 3 on connection %0d", $realtime, active[0]);
    configure(active[0], 1, 0, 0, 3, refused);
    #(20000);
    $display("%t window raised to 12", $realtime);
    configure(active[0], 1, 0, 0, 12, refused);
    #(20000);
    $display("%t connection %0d disabled under traffic", $realtime, active[2]);
    configure(active[2], 0, 0, 0, 8, refused);
    #(20000);
    configure(active[2], 1, 0, 0, 8, refused);
    $display("%t connection %0d enabled again", $realtime, active[2]);
    #(20000);

    // a window write past the window sum is refused and counted
    configure(4000, 1, 0, 0, 28672, refused);
    if (!refused) check_fail("window of 28672 on top of the open windows was not refused");
    else $display("%t window write past the sum refused", $realtime);
    traffic(0);
    #(20000);

    // directed sequence cases on a connection moved to the 2^16 wrap by syncs
    target = 4092;
    configure(target, 1, 0, 0, 16000, refused);
    u_phy0.connections.push_back(target);
    active.push_back(target);
    #(20000);
    advance_sequence(target, 16'd65530, 15000);
    #(20000);
    $display("%t connection %0d at sequence %0d", $realtime, target, u_phy0.next_sequence[target]);
    base = 16'd65530;
    raw_data(target, 100, 0, base, 1, 0);
    raw_data(target, 100, 1, base + 16'd2, 0, 0);
    raw_data(target, 100, 1, base + 16'd1, 0, 0);
    raw_data(target, 101, 0, base + 16'd3, 1, 0);
    raw_data(target, 101, 0, base + 16'd3, 1, 0);
    raw_data(target, 101, 1, base + 16'd4, 0, 0);
    raw_data(target, 101, 2, base + 16'd5, 0, 0);
    raw_data(target, 101, 3, base + 16'd7, 0, 0);
    raw_data(target, 101, 4, base + 16'd6, 0, 1);
    raw_data(target, 102, 0, base + 16'd8, 1, 1);
    raw_data(target, 103, 0, base - 16'd30000, 1, 1);
    raw_data(target, 104, 0, base + 16'd16100, 1, 1);
    raw_data(target, 105, 0, base + 16'd9, 0, 1);
    u_phy0.next_sequence[target] = base + 16'd10;
    #(20000);

    // lose the last segment of a message, then a whole window, and let syncs recover both
    u_phy0.message_left[active[0]] = 0;
    u_phy0.message_segments_maximum = 3;
    u_phy0.send_next(active[0], 0);
    u_phy0.send_next(active[0], 0);
    u_phy0.message_left[active[0]] = 1;
    u_phy0.send_next(active[0], 1);
    $display("%t last segment of connection %0d lost", $realtime, active[0]);
    while (u_phy0.credit(active[4]) > 0) u_phy0.send_next(active[4], 1);
    $display("%t whole window of connection %0d lost", $realtime, active[4]);

    #(30000);
    report_ports();
    drain(600000.0);
    compare_state();
    finish_checks("credit");
  endtask

  task automatic scenario_stale();
    bit [31:0] duplicates;
    bit [31:0] stale;
    bit [31:0] malformed;
    bit [31:0] count;
    longint rejected;

    bring_up();
    for (int emulator = 0; emulator < 2; emulator++) begin
      write_register(emulator_register(emulator, 8), {8'd0, 8'd24, 8'd24, 8'd24});
      write_register(emulator_register(emulator, 0), 32'd3);
    end
    open_connections(16, 8);
    set_traffic(0, 120, 5);
    traffic(1);
    #(150000);
    traffic(0);
    $display("%t traffic stopped", $realtime);
    drain(400000.0);

    // every injected return is rejected and counted in its own counter
    duplicates = 0;
    stale = 0;
    malformed = 0;
    for (int emulator = 0; emulator < 2; emulator++) begin
      read_register(emulator_register(emulator, 16'h14), count);
      duplicates += count;
      read_register(emulator_register(emulator, 16'h18), count);
      stale += count;
      read_register(emulator_register(emulator, 16'h1C), count);
      malformed += count;
    end
    $display("%t injected %0d duplicates, %0d stale replays, %0d malformed", $realtime,
             duplicates, stale, malformed);
    if (duplicates == 0 || stale == 0 || malformed == 0)
      check_fail("the emulators injected no duplicate, stale or malformed return");
    rejected = ref_counter(COUNTER_RETURN_NOT_GRANTED) + ref_counter(COUNTER_RETURN_STALE);
    if (rejected != longint'(duplicates + stale))
      check_fail($sformatf("%0d not-granted and stale verdicts for %0d duplicates and stale replays",
                           rejected, duplicates + stale));
    compare_state();
    finish_checks("stale");
  endtask

  // full-length rate run
  localparam int HOST_WORDS = 1024;
  localparam bit [31:0] HOST_AREA = 32'h430_0000;

  task automatic read_port_drops(output longint drops [2]);
    bit [31:0] value;
    for (int port = 0; port < 2; port++) begin
      drops[port] = 0;
      for (int offset = 16'h0C; offset <= 16'h14; offset += 4) begin
        read_register(16'h1100 + 16'(port * 64 + offset), value);
        drops[port] += value;
      end
    end
  endtask

  task automatic scenario_rate();
    real window_ns = 2.0e6;
    int  sizes[2] = '{30, 1484};
    string port_rows[$];
    string memory_rows[$];

    // Both ports carry line rate with 64-byte and then 1,518-byte frames, while the host reads
    // SDRAM through the bridge, which paces reads to 60 MB/s at most.
    if ($value$plusargs("rate_us=%f", window_ns)) window_ns = window_ns * 1000.0;
    bring_up();
    open_connections(64, 48);
    for (int emulator = 0; emulator < 2; emulator++)
      write_register(emulator_register(emulator, 4), {16'd0, 16'd200});

    // Syncs are held back in the windows. At 32 connections a port, each connection sends about
    // every 21 us at 64 bytes, so the sender's idle timer would put syncs into data slots.
    u_phy0.sync_enable = 0;
    u_phy1.sync_enable = 0;
    fill_host_area();
    #(20000);

    foreach (sizes[i]) rate_window(sizes[i], window_ns, port_rows, memory_rows);
    write_rate_figures($sformatf("Rate windows of %.0f us, %0d connections of window 48, host reads beside the traffic",
                                 window_ns / 1000.0, active.size()), port_rows, memory_rows, '{});

    u_phy0.sync_enable = 1;
    u_phy1.sync_enable = 1;
    drain(600000.0);
    compare_state();
    finish_checks("rate");
  endtask

  // progress of the smoke traffic
  task automatic smoke_step(int step);
    $display("%t grants %0d, returns %0d", $realtime, grants_seen, returns_seen);
  endtask

  task automatic scenario_smoke();
    bring_up();
    smoke_traffic();
    report_ports();
    report_rings();
    drain(300000.0);
    report_rings();
    compare_state();
    finish_checks("smoke");
  endtask

  // Scenarios kept in files of their own. The trace and bridge scenarios take
  // about ten minutes to compile, so only builds that run them include them.
`ifdef LONG_SCENARIOS
  `include "scenario_trace.svh"
  `include "scenario_bridge.svh"
`endif
  `include "scenario_full_rate.svh"
  `include "scenario_high_water.svh"
  `include "scenario_bridge_recovery.svh"
  `include "scenario_clocks.svh"
  `include "scenario_stale_replay.svh"

  string scenario_name = "smoke";
  bit scenario_armed;

  // The scenario named by +scenario=, after the other plusargs are read
  function automatic bit scenario_is(string name);
    return scenario_armed && scenario_name == name;
  endfunction

  initial begin
    if (!$value$plusargs("scenario=%s", scenario_name)) scenario_name = "smoke";
    if ($value$plusargs("check_limit=%d", check_limit)) ;
    $display("scenario %s", scenario_name);
    case (scenario_name)
      "smoke", "resets", "port_down", "credit", "stale", "rate", "full_rate", "high_water",
      "bridge_recovery", "clocks", "stale_replay": ;
`ifdef LONG_SCENARIOS
      "trace", "bridge": ;
`endif
      default: begin
        $display("FAIL: scenario %s is not written", scenario_name);
        $fatal(1, "FAIL");
      end
    endcase
    scenario_armed = 1;
  end

  // One process per scenario, so that each compiles to a function of its own instead of
  // one function holding every scenario, which took the C++ compiler about ten minutes.
  initial begin wait (scenario_armed); if (scenario_is("smoke")) scenario_smoke(); end
  initial begin wait (scenario_armed); if (scenario_is("resets")) scenario_resets(); end
  initial begin wait (scenario_armed); if (scenario_is("port_down")) scenario_port_down(); end
  initial begin wait (scenario_armed); if (scenario_is("credit")) scenario_credit(); end
  initial begin wait (scenario_armed); if (scenario_is("stale")) scenario_stale(); end
  initial begin wait (scenario_armed); if (scenario_is("rate")) scenario_rate(); end
`ifdef LONG_SCENARIOS
  initial begin wait (scenario_armed); if (scenario_is("trace")) scenario_trace(); end
  initial begin wait (scenario_armed); if (scenario_is("bridge")) scenario_bridge(); end
`endif
  initial begin wait (scenario_armed); if (scenario_is("full_rate")) scenario_full_rate(); end
  initial begin wait (scenario_armed); if (scenario_is("high_water")) scenario_high_water(); end
  initial begin wait (scenario_armed); if (scenario_is("bridge_recovery")) scenario_bridge_recovery(); end
  initial begin wait (scenario_armed); if (scenario_is("clocks")) scenario_clocks(); end
  initial begin wait (scenario_armed); if (scenario_is("stale_replay")) scenario_stale_replay(); end

  // Let the SDRAM model judge the PRECHARGE ALL of every mem reset. A pin reset is left out,
  // because it runs the controller's power-up sequence again instead of closing the banks.
  always @(negedge dut.mem_rst_n) if (reset_button_n) u_sdram.mem_reset_begin();
  always @(posedge dut.u_memory.memory_online) u_sdram.mem_reset_end();

  // end a scenario that hangs
  initial begin
    real limit_us = 10000.0;
    if ($value$plusargs("timeout_us=%f", limit_us)) ;
    #(limit_us * 1000.0);
    $display("FAIL: %s timed out after %.0f us", scenario_name, limit_us);
    finish(1);
  end

endmodule
