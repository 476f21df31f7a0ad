// Connection engine unit test

#include <algorithm>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <set>
#include <vector>

#include "Vconn_engine.h"
#include "Vconn_engine___024root.h"
#include "ref_model.h"
#include "unit_check.h"
#include "verilated.h"

#ifndef ENGINE_INDEX
#define ENGINE_INDEX 0
#endif

namespace {

constexpr int kIndex = ENGINE_INDEX;
constexpr int kPorts = 2;
constexpr int kPrefetchDepth = 8;
constexpr int kLatencyLimit = 64;
constexpr int kEventBits = 11;
constexpr int kRecords = 1024;

// A record is written from stage C, three cycles after its operation is
// granted, and the walk asks for slots from the cycle after clear_start.
constexpr int kWriteDelay = 3;
constexpr int kWalkStart = 1;
constexpr int kSlotHistory = 8;

// A segment waits at most one turn of each other source, and one cycle more
// for the empty slot behind a write. The engine answers 3 cycles after it
// takes a request, because the block's registers on the request and the
// response make up the rest of the 5 cycles seen at the block's ports.
constexpr uint64_t kResponseIdle = 3;
constexpr uint64_t kArbiterWait = 8;
constexpr uint64_t kNever = ~0ull;

// high-water fields of the record, above the 92 bits of the first release
constexpr int kBelowBit = 92;
constexpr int kHighWaterLow = 93;

// Arbiter sources, in the engine's order
constexpr int kSourceSegment = 0;
constexpr int kSourceReturn = 2;
constexpr int kSourcePop = 3;
constexpr int kSourceScan = 5;
constexpr int kSourceRegister = 7;
constexpr int kSourceSweep = 8;
constexpr int kSources = 9;
constexpr uint32_t kAllSources = (1u << kSources) - 1;

// Bit fields of the packed types, counted from bit 0
uint64_t get_bits(const uint32_t* words, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i) value |= static_cast<uint64_t>(words[(low + i) / 32] >> ((low + i) % 32) & 1) << i;
  return value;
}

void set_bits(uint32_t* words, int low, int width, uint64_t value) {
  for (int i = 0; i < width; ++i) {
    uint32_t mask = 1u << ((low + i) % 32);
    if (value >> i & 1) words[(low + i) / 32] |= mask;
    else words[(low + i) / 32] &= ~mask;
  }
}

struct Response {
  int code;
  bool completion_valid;
  int ring;
  bool abort_previous;
  bool has_entry;
  uint32_t handle;
  int connection;
  int length;
  bool first;
  bool last;
  int status;
};

Response unpack_response(const uint32_t* words) {
  Response r;
  r.code = static_cast<int>(get_bits(words, 65, 2));
  r.completion_valid = get_bits(words, 64, 1);
  r.ring = static_cast<int>(get_bits(words, 62, 2));
  r.abort_previous = get_bits(words, 61, 1);
  r.has_entry = get_bits(words, 60, 1);
  r.handle = static_cast<uint32_t>(get_bits(words, 28, 32));
  r.connection = static_cast<int>(get_bits(words, 16, 12));
  r.length = static_cast<int>(get_bits(words, 5, 11));
  r.first = get_bits(words, 4, 1);
  r.last = get_bits(words, 3, 1);
  r.status = static_cast<int>(get_bits(words, 0, 3));
  return r;
}

Response unpack_abort(uint64_t bits) {
  uint32_t wide[3] = {static_cast<uint32_t>(bits), static_cast<uint32_t>(bits >> 32), 0};
  return unpack_response(wide);
}

ref::Connection unpack_record(const uint32_t* words) {
  ref::Connection c;
  c.enable = get_bits(words, 91, 1);
  c.port = static_cast<int>(get_bits(words, 90, 1));
  c.consumer = static_cast<int>(get_bits(words, 88, 2));
  c.window = static_cast<uint16_t>(get_bits(words, 73, 15));
  c.outstanding = static_cast<uint16_t>(get_bits(words, 58, 15));
  c.expected = static_cast<uint16_t>(get_bits(words, 42, 16));
  c.limit = static_cast<uint16_t>(get_bits(words, 26, 16));
  c.open = get_bits(words, 25, 1);
  c.message = static_cast<uint16_t>(get_bits(words, 13, 12));
  c.next_index = static_cast<uint16_t>(get_bits(words, 1, 12));
  c.pending = get_bits(words, 0, 1);
  c.high_water = static_cast<uint16_t>(get_bits(words, kHighWaterLow, 15));
  return c;
}

// Event bits from the model's counters, in engine_events_t order
const int kEventCounters[kEventBits] = {
    ref::kPortAborts, ref::kMessagesAborted, ref::kGaps,     ref::kSyncReceived,
    ref::kSegOrphan,  ref::kSegWrongPort,    ref::kSegDisabled, ref::kSegOverrun,
    ref::kSegLate,    ref::kSegRetry,        ref::kSegGranted};
const char* const kEventNames[kEventBits] = {"port_abort", "message_aborted", "gap",     "sync",
                                             "orphan",     "wrong_port",      "disabled", "overrun",
                                             "late",       "retry",           "granted"};

struct Expected {
  Response response;
  bool check_code;
  uint64_t cycle;
  bool granted;
  uint64_t offered;
  bool behind_write;
};

struct Command {
  bool write;
  int connection;
  ref::Config config;
  bool clear = false;
};

// What the arbiter gave one cycle, matched to the record write behind it
struct Slot {
  uint32_t requested = 0;
  bool bubble = false;
  bool handshake = false;
  bool step = false;
  int address = -1;
};

class Bench {
 public:
  Bench(unit::Checker& checker, uint64_t seed)
      : checker_(checker), random_(seed), context_(new VerilatedContext), engine_(new Vconn_engine(context_.get())) {}

  // Assert the reset with a falling edge, because Verilator sees no edge on
  // a reset that is already low at time zero.
  void reset() {
    engine_->test_mode = 0;
    engine_->rst_n = 1;
    engine_->eval();
    engine_->rst_n = 0;
    engine_->eval();
    for (int i = 0; i < 4; ++i) step();
    engine_->rst_n = 1;
    model_.core_reset();
    int i = 0;
    for (; i < 1200 && !engine_->ready; ++i) step();
    checker_.truth("ready_time", cycle_, engine_->ready, "engine not ready %d cycles after reset", i);
  }

  // Assert the reset between two cycles, as the block does at a core reset,
  // and drop everything that the engine held. The reset stays low for the
  // given cycles and the rebuild starts on its release.
  void core_reset(int held) {
    engine_->rst_n = 0;
    engine_->eval();
    forget();
    model_.core_reset();
    for (int i = 0; i < held; ++i) step();
    engine_->rst_n = 1;
  }

  void forget() {
    for (int p = 0; p < kPorts; ++p) {
      segments_[p].clear();
      expected_[p].clear();
      waiting_[p] = false;
      credit_seen_[p] = -1;
      credit_held_[p] = false;
      offered_at_[p] = kNever;
      segment_cycle_[p] = kNever;
      port_down_[p] = false;
      scan_done_[p] = false;
    }
    returns_.clear();
    outstanding_.clear();
    commands_.clear();
    command_busy_ = false;
    claims_.clear();
    deltas_.clear();
    event_queue_.clear();
    for (auto& total : event_totals_) total = 0;
    event_totals_expected_port_abort_ = 0;
    promised_.clear();
    available_ = 0;
    taken_ = grants_seen_;
    window_sum_ = 0;
    sweep_pending_ = 0;
    last_limit_.clear();
    queued_port_.clear();
    clear_start_ = false;
    start_cycle_ = kNever;
    walk_from_ = kNever;
    walk_next_ = kRecords;
    last_step_ = kNever;
    std::fill(step_cycle_.begin(), step_cycle_.end(), kNever);
    for (Slot& slot : slots_) slot = Slot();
    write_granted_ = kNever;
    return_cycle_ = kNever;
    command_cycle_ = kNever;
  }

  // Connections of this engine
  static int connection(int slot) { return (slot % 1024) * 4 + kIndex; }

  void step() {
    Vconn_engine& engine = *engine_;

    // inputs
    for (int p = 0; p < kPorts; ++p) {
      bool have = !segments_[p].empty() && (!waiting_[p] || back_to_back_) && !hold_segments_;
      engine.segment_valid[p] = have;
      uint32_t words[3] = {0, 0, 0};
      if (have) {
        const ref::Segment& s = segments_[p].front();
        set_bits(words, 73, 1, s.sync);
        set_bits(words, 61, 12, s.connection);
        set_bits(words, 45, 16, s.message);
        set_bits(words, 29, 16, s.index);
        set_bits(words, 13, 16, s.sequence);
        set_bits(words, 2, 11, s.length);
        set_bits(words, 1, 1, s.first);
        set_bits(words, 0, 1, s.last);
      }
      for (int w = 0; w < 3; ++w) engine.segment[p][w] = words[w];
      engine.credit_ready[p] = credit_ready_percent_[p] >= 100 || random_.chance(credit_ready_percent_[p]);
      engine.port_down[p] = port_down_[p];
    }
    engine.prefetch_valid = feed_ && !supply_.empty();
    engine.prefetch_handle = supply_.empty() ? 0 : supply_.front();
    engine.claim_ready = claim_ready_percent_ >= 100 || random_.chance(claim_ready_percent_);
    engine.return_valid = !returns_.empty();
    engine.return_connection = returns_.empty() ? 0 : returns_.front();
    engine.register_valid = !commands_.empty() && !command_busy_;
    engine.register_clear = 0;
    if (!commands_.empty()) {
      const Command& c = commands_.front();
      engine.register_write = c.write;
      engine.register_clear = c.clear;
      engine.register_connection = c.connection;
      engine.register_config = (c.config.enable ? 1u << 18 : 0) | (c.config.port ? 1u << 17 : 0) |
                               static_cast<uint32_t>(c.config.consumer) << 15 | c.config.window;
    }
    engine.window_sum = window_sum_;
    engine.sweep_tick = sweep_pending_ > 0 && random_.chance(50);
    engine.abort_ready = random_.chance(abort_ready_percent_);
    engine.clear_start = clear_start_;
    engine.clk = 0;
    engine.eval();

    // requests and handshakes seen by the arbiter checks
    offered_ = 0;
    accepted_ = 0;
    for (int p = 0; p < kPorts; ++p) {
      offered_ |= static_cast<uint32_t>(engine.segment_valid[p]) << (kSourceSegment + p);
      accepted_ |= static_cast<uint32_t>(engine.segment_valid[p] && engine.segment_ready[p]) << (kSourceSegment + p);
    }
    offered_ |= static_cast<uint32_t>(engine.return_valid) << kSourceReturn;
    accepted_ |= static_cast<uint32_t>(engine.return_valid && engine.return_ready) << kSourceReturn;
    offered_ |= static_cast<uint32_t>(engine.register_valid) << kSourceRegister;
    accepted_ |= static_cast<uint32_t>(engine.register_valid && engine.register_ready) << kSourceRegister;

    // Read the requests of the pops and scans from the arbiter's request
    // vector inside the Verilator model, because they come from internal
    // state (queue filled, no update held, pop pipeline clear, scan running
    // with room in the abort queue) that no port shows.
    uint32_t internal = engine.rootp->conn_engine__DOT__request;
    for (int p = 0; p < kPorts; ++p)
      offered_ |= internal & (1u << (kSourcePop + p) | 1u << (kSourceScan + p));
    tick_seen_ = engine.sweep_tick;
    abort_seen_ = -1;

    // note this cycle's requests for the record write three cycles on
    Slot& slot = slots_[cycle_ % kSlotHistory];
    slot = Slot();
    slot.requested = internal & kAllSources;
    slot.bubble = write_granted_ != kNever && write_granted_ + 1 == cycle_;
    slot_ = &slot;
    // A request that the bench withdraws (segments held) starts again when offered anew.
    for (int p = 0; p < kPorts; ++p)
      if (!engine.segment_valid[p]) offered_at_[p] = kNever;
      else if (offered_at_[p] == kNever) offered_at_[p] = cycle_;

    if (!engine.ready)
      checker_.equal("not_ready_blocks", cycle_,
                     engine.segment_ready[0] || engine.segment_ready[1] || engine.return_ready ||
                         engine.register_ready || engine.prefetch_ready,
                     0, "an input was taken while the engine was not ready");

    // inputs taken this cycle, in pipeline order
    if (engine.sweep_tick) sweep_pending_--;
    if (engine.return_valid && engine.return_ready) take_return();
    if (engine.register_valid && engine.register_ready) take_command();
    for (int p = 0; p < kPorts; ++p)
      if (engine.segment_valid[p] && engine.segment_ready[p]) take_segment(p);
    if (engine.prefetch_valid && engine.prefetch_ready) {
      promised_.push_back(supply_.front());
      supply_.pop_front();
      available_++;
      taken_++;
    }
    checker_.truth("prefetch_level", cycle_, engine.prefetch_level <= kPrefetchDepth,
                   "level %d", engine.prefetch_level);
    follow_walk();

    // outputs of this cycle
    for (int p = 0; p < kPorts; ++p) {
      if (engine.response_valid[p]) check_response(p, unpack_response(engine.response[p]));
      else if (!expected_[p].empty())
        checker_.truth("response_latency", cycle_, cycle_ - expected_[p].front().cycle < kLatencyLimit,
                       "port %d waits for a response", p);
      if (engine.credit_valid[p] && engine.credit_ready[p])
        check_credit(p, engine.credit_connection[p], engine.credit_limit[p]);
      // note each update in the first cycle it is offered
      credit_seen_[p] = engine.credit_valid[p] && !credit_held_[p] ? engine.credit_connection[p] : -1;
      credit_held_[p] = engine.credit_valid[p] && !engine.credit_ready[p];
      if (port_down_[p] && engine.scan_done[p]) scan_done_[p] = true;
    }
    if (engine.claim_valid && engine.claim_ready) check_claim(engine.claim_id, engine.claim_connection);
    if (engine.abort_valid && engine.abort_ready) {
      Response abort = unpack_abort(engine.__SYM__abort);
      check_abort(abort);
      abort_seen_ = abort.connection;
    }
    if (engine.register_done) check_done(unpack_record(engine.register_record), engine.register_refused);
    check_record_write();
    check_events(engine.events);
    if (engine.window_delta) {
      int delta = static_cast<int>(engine.window_delta);
      if (delta & 0x10000) delta -= 0x20000;
      window_sum_ += delta;
      if (deltas_.empty()) {
        checker_.truth("window_delta", cycle_, false, "delta %d with no change expected", delta);
      } else {
        checker_.equal("window_delta", cycle_, static_cast<uint64_t>(delta), static_cast<uint64_t>(deltas_.front()),
                       "committed credit change");
        deltas_.pop_front();
      }
    }

    engine.clk = 1;
    context_->time(cycle_);
    engine.eval();
    cycle_++;
  }

  void run(int cycles) {
    for (int i = 0; i < cycles; ++i) step();
  }

  bool quiet() const {
    return segments_[0].empty() && segments_[1].empty() && !waiting_[0] && !waiting_[1] &&
           returns_.empty() && commands_.empty() && !command_busy_ && claims_.empty() &&
           deltas_.empty() && event_queue_.empty();
  }

  void drain(int limit = 400) {
    int i = 0;
    for (; i < limit && !quiet(); ++i) step();
    checker_.truth("drain", cycle_, quiet(), "operations left after %d cycles", limit);
    run(20);
    checker_.equal("prefetch_level", cycle_, engine_->prefetch_level, taken_ - grants_seen_,
                   "quiet level against buffers taken less grants");
  }

  // Return every outstanding buffer and let the credit updates go out
  void settle() {
    for (int p = 0; p < kPorts; ++p) credit_ready_percent_[p] = 100;
    for (auto& [c, count] : outstanding_)
      for (int i = 0; i < count; ++i) returns_.push_back(c);
    outstanding_.clear();
    drain(4000);
    run(200);
  }

  // Read back every record touched and compare it with the model
  void compare_records(const std::set<int>& connections) {
    for (int c : connections) {
      commands_.push_back({false, c, {}});
      while (!commands_.empty() || command_busy_) step();
    }
  }

  // After traffic stops every limit sent must be the model's, and every
  // window must be whole again.
  void check_credit_home(const std::set<int>& connections) {
    for (int c : connections) {
      const ref::Connection& record = model_.connection(c);
      checker_.equal("credit_home", cycle_, record.outstanding, 0, "connection %d outstanding", c);
      checker_.equal("pending_clear", cycle_, record.pending, 0, "connection %d still pending", c);
      auto sent = last_limit_.find(c);
      if (record.limit != record.expected || record.window)
        checker_.equal("limit_sent", cycle_, sent == last_limit_.end() ? 0x10000u : sent->second,
                       record.limit, "last limit sent for connection %d", c);
      if (record.enable)
        checker_.truth("window_whole", cycle_,
                       static_cast<uint16_t>(record.limit - record.expected) >= record.window,
                       "connection %d credit %u below its window %u after traffic", c,
                       static_cast<uint16_t>(record.limit - record.expected), record.window);
    }
    checker_.equal("window_sum", cycle_, static_cast<uint64_t>(window_sum_), model_.window_sum(),
                   "sum of window_delta against the model");
  }

  // Work queued by the tests
  void configure(int c, bool enable, int port, int consumer, int window) {
    ref::Config config;
    config.enable = enable;
    config.port = port;
    config.consumer = consumer;
    config.window = static_cast<uint16_t>(window);
    commands_.push_back({true, c, config});
    touched_.insert(c);
  }

  void send(int port, const ref::Segment& segment) {
    segments_[port].push_back(segment);
    touched_.insert(segment.connection);
  }

  void give_credit(int c) {
    auto found = outstanding_.find(c);
    if (found == outstanding_.end()) return;
    returns_.push_back(c);
    if (--found->second == 0) outstanding_.erase(found);
  }

  unit::Checker& checker_;
  unit::Random random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vconn_engine> engine_;
  ref::Model model_;
  uint64_t cycle_ = 0;

  std::deque<ref::Segment> segments_[kPorts];
  bool waiting_[kPorts] = {};
  bool hold_segments_ = false;
  bool back_to_back_ = false;
  uint32_t offered_ = 0;   // request of each arbiter source
  uint32_t accepted_ = 0;  // handshakes at the engine's ports
  int credit_seen_[kPorts] = {-1, -1};
  bool credit_held_[kPorts] = {};
  int abort_seen_ = -1;
  bool tick_seen_ = false;
  std::deque<Expected> expected_[kPorts];
  std::deque<uint32_t> supply_;
  uint64_t taken_ = 0;
  bool feed_ = true;
  std::deque<std::pair<uint32_t, int>> claims_;
  std::deque<int> returns_;
  std::map<int, int> outstanding_;  // buffers held per connection, not yet returned
  std::deque<Command> commands_;
  bool command_busy_ = false;
  ref::Connection command_before_;
  bool command_refused_ = false;
  std::deque<int> deltas_;
  std::deque<uint32_t> event_queue_;
  uint64_t event_totals_[kEventBits] = {};
  uint32_t window_sum_ = 0;
  int sweep_pending_ = 0;
  bool port_down_[kPorts] = {};
  bool scan_done_[kPorts] = {};
  int credit_ready_percent_[kPorts] = {100, 100};
  int claim_ready_percent_ = 100;
  int abort_ready_percent_ = 100;
  std::map<int, uint16_t> last_limit_;
  std::map<int, int> queued_port_;
  std::set<int> touched_;
  uint64_t granted_ = 0;
  uint64_t grants_seen_ = 0;
  uint64_t retried_ = 0;
  uint64_t dropped_ = 0;
  uint64_t refused_ = 0;
  uint64_t pops_ = 0;
  uint64_t aborts_ = 0;

  // high-water walk as the arbiter rules give it, and the last operations seen
  bool clear_start_ = false;
  uint64_t start_cycle_ = kNever;
  uint64_t walk_from_ = kNever;
  int walk_next_ = kRecords;
  uint64_t last_step_ = kNever;
  std::vector<uint64_t> step_cycle_ = std::vector<uint64_t>(kRecords, kNever);
  Slot slots_[kSlotHistory];
  Slot* slot_ = nullptr;
  uint64_t write_granted_ = kNever;
  uint64_t offered_at_[kPorts] = {kNever, kNever};
  uint64_t segment_cycle_[kPorts] = {kNever, kNever};
  uint64_t return_cycle_ = kNever;
  uint64_t command_cycle_ = kNever;
  int command_connection_ = -1;
  ref::Connection done_record_;
  uint64_t writes_ = 0;
  uint64_t clears_ = 0;
  uint64_t longest_response_ = 0;
  bool busy_seen_ = false;

  bool walking() const { return walk_next_ < kRecords; }
  void start_clear() { clear_start_ = true; }

 private:
  // Apply one model operation and note its effects
  void note_change(int c, const ref::Connection& before, uint32_t sum_before, uint32_t events) {
    const ref::Connection& after = model_.connection(c);
    int delta = static_cast<int>(model_.window_sum()) - static_cast<int>(sum_before);
    if (delta) deltas_.push_back(delta);
    if (events) event_queue_.push_back(events);
    if (!before.pending && after.pending) queued_port_[c] = after.port;
  }

  uint32_t event_bits(const uint64_t* before) {
    uint32_t bits = 0;
    for (int b = 0; b < kEventBits; ++b)
      if (b != 0 && model_.counter(kEventCounters[b]) != before[b]) bits |= 1u << b;
    return bits;
  }

  void snapshot_counters(uint64_t* counters) {
    for (int b = 0; b < kEventBits; ++b) counters[b] = model_.counter(kEventCounters[b]);
  }

  void note_handshake(int c) {
    slot_->handshake = true;
    slot_->address = c / 4 % kRecords;
  }

  void take_return() {
    int c = returns_.front();
    returns_.pop_front();
    note_handshake(c);
    return_cycle_ = cycle_;
    ref::Connection before = model_.connection(c);
    uint32_t sum = model_.window_sum();
    bool known = model_.credit_return(c);
    checker_.truth("return_model", cycle_, known, "%s", model_.error().c_str());
    note_change(c, before, sum, 0);
  }

  void take_command() {
    const Command command = commands_.front();
    commands_.pop_front();
    command_busy_ = true;
    command_before_ = model_.connection(command.connection);
    command_refused_ = false;
    command_cycle_ = cycle_;
    command_connection_ = command.connection;
    note_handshake(command.connection);
    if (command.write) write_granted_ = cycle_;
    else if (command.clear) {
      clears_++;
      model_.read_and_clear(command.connection);
    }
    if (command.write) {
      uint32_t sum = model_.window_sum();
      uint64_t counters[kEventBits];
      snapshot_counters(counters);
      command_refused_ = !model_.config_write(command.connection, command.config);
      if (command_refused_) refused_++;
      note_change(command.connection, command_before_, sum, 0);
    }
  }

  void take_segment(int p) {
    ref::Segment segment = segments_[p].front();
    segments_[p].pop_front();
    waiting_[p] = true;
    int c = segment.connection;
    note_handshake(c);
    segment_cycle_[p] = cycle_;
    ref::Decision decision = model_.decide(p, segment);

    // a buffer is there if the queue holds more than the grants already decided
    bool grant = decision.kind == ref::Kind::kAccept && available_ > 0;
    uint32_t handle = 0;
    if (grant) {
      available_--;
      handle = promised_.front();
      promised_.pop_front();
    }
    ref::Connection before = model_.connection(c);
    uint32_t sum = model_.window_sum();
    uint64_t counters[kEventBits];
    snapshot_counters(counters);
    std::vector<ref::Entry> entries = model_.commit(decision, segment, grant, handle);
    note_change(c, before, sum, event_bits(counters));

    Expected expected{};
    expected.cycle = cycle_;
    expected.granted = grant;
    expected.offered = offered_at_[p];
    expected.behind_write = write_granted_ != kNever && write_granted_ + 1 >= offered_at_[p];
    offered_at_[p] = kNever;
    Response& r = expected.response;
    r.connection = c;
    r.ring = before.consumer;
    r.abort_previous = decision.abort_open && !(decision.kind == ref::Kind::kAccept && !grant);
    expected.check_code = !segment.sync;
    if (decision.kind == ref::Kind::kAccept) {
      r.code = grant ? ref::kGrant : ref::kRetry;
      r.completion_valid = grant;
      r.has_entry = grant;
      r.handle = handle;
      r.length = segment.length;
      r.first = segment.first;
      r.last = segment.last;
      if (grant) {
        claims_.push_back({handle, c});
        outstanding_[c]++;
      }
    } else {
      r.code = ref::kDrop;
      r.completion_valid = r.abort_previous;
    }
    expected_[p].push_back(expected);
  }

  void check_response(int p, const Response& seen) {
    waiting_[p] = false;
    if (expected_[p].empty()) {
      checker_.truth("response", cycle_, false, "port %d response with no request", p);
      return;
    }
    Expected expected = expected_[p].front();
    expected_[p].pop_front();
    // back-to-back segments leave more responses due
    waiting_[p] = !expected_[p].empty();
    const Response& r = expected.response;
    uint64_t took = cycle_ - expected.offered;
    longest_response_ = std::max(longest_response_, took);
    checker_.truth("response_bound", cycle_, took <= kResponseIdle + kArbiterWait + expected.behind_write,
                   "port %d connection %d answered %llu cycles after its request%s", p, r.connection,
                   static_cast<unsigned long long>(took), expected.behind_write ? ", behind a write" : "");
    if (expected.check_code)
      checker_.equal("response_code", cycle_, seen.code, r.code, "port %d connection %d", p, r.connection);
    else
      checker_.truth("response_code", cycle_, seen.code != ref::kGrant, "sync granted on port %d", p);
    checker_.equal("response_completion", cycle_, seen.completion_valid, r.completion_valid,
                   "port %d connection %d completion_valid", p, r.connection);
    if (seen.code == ref::kGrant) granted_++, grants_seen_++;
    else if (seen.code == ref::kRetry) retried_++;
    else dropped_++;
    if (!r.completion_valid || !seen.completion_valid) return;
    checker_.equal("completion_abort", cycle_, seen.abort_previous, r.abort_previous, "connection %d", r.connection);
    checker_.equal("completion_entry", cycle_, seen.has_entry, r.has_entry, "connection %d", r.connection);
    checker_.equal("completion_connection", cycle_, seen.connection, r.connection, "port %d", p);
    checker_.equal("completion_ring", cycle_, seen.ring, r.ring, "connection %d", r.connection);
    if (!r.has_entry) return;
    checker_.equal("completion_handle", cycle_, seen.handle, r.handle, "connection %d", r.connection);
    checker_.equal("completion_fields", cycle_,
                   static_cast<uint64_t>(seen.length) << 8 | seen.first << 4 | seen.last << 3 | seen.status,
                   static_cast<uint64_t>(r.length) << 8 | r.first << 4 | r.last << 3 | ref::kOk,
                   "length, first, last and status of connection %d", r.connection);
  }

  void check_claim(uint32_t id, uint32_t c) {
    if (claims_.empty()) {
      checker_.truth("claim", cycle_, false, "claim of buffer %u with no grant", id);
      return;
    }
    auto [handle, owner] = claims_.front();
    claims_.pop_front();
    checker_.equal("claim", cycle_, id << 12 | c, (handle & 0x7FFF) << 12 | owner, "claim (buffer, connection)");
  }

  void check_credit(int p, int c, uint16_t limit) {
    pops_++;
    const ref::Connection& record = model_.connection(c);
    checker_.equal("credit_engine", cycle_, c % 4, kIndex, "credit update for connection %d", c);
    auto queued = queued_port_.find(c);
    bool port_ok = p == record.port || (queued != queued_port_.end() && queued->second == p);
    checker_.truth("credit_port", cycle_, port_ok, "connection %d (port %d) updated on port %d", c, record.port, p);
    checker_.truth("credit_limit", cycle_, static_cast<uint16_t>(record.limit - limit) < 32768,
                   "connection %d limit %u ahead of the model's %u", c, limit, record.limit);
    auto last = last_limit_.find(c);
    if (last != last_limit_.end())
      checker_.truth("credit_monotonic", cycle_, static_cast<uint16_t>(limit - last->second) < 32768,
                     "connection %d limit went back from %u to %u", c, last->second, limit);
    last_limit_[c] = limit;
    if (record.pending && limit == record.limit) model_.credit_pop(c);
  }

  void check_abort(const Response& seen) {
    aborts_++;
    int c = seen.connection;
    // With both ports down, the entry belongs to the scan of its own port.
    int port = port_down_[0] && port_down_[1] ? model_.connection(c).port : port_down_[0] ? 0 : 1;
    bool known = model_.port_abort(c, port);
    checker_.truth("abort_model", cycle_, known, "%s", model_.error().c_str());
    checker_.equal("abort_status", cycle_, seen.status, ref::kPortDown, "connection %d", c);
    checker_.equal("abort_ring", cycle_, seen.ring, model_.connection(c).consumer, "connection %d", c);
    checker_.equal("abort_handle", cycle_, seen.handle, 0, "connection %d", c);
    event_totals_expected_port_abort_++;
  }

  void check_done(const ref::Connection& seen, bool refused) {
    if (!command_busy_) {
      checker_.truth("register_done", cycle_, false, "register_done with no command");
      return;
    }
    command_busy_ = false;
    // pending depends on when the last pop went through, so it is left to the quiet checks
    ref::Connection expected = command_before_;
    expected.pending = seen.pending;
    done_record_ = seen;
    checker_.equal("register_high_water", cycle_, seen.high_water, expected.high_water,
                   "H of connection %d before the command", command_connection_);
    bool same = seen == expected;
    checker_.truth("register_record", cycle_, same, "seen %s, model %s", ref::describe(seen).c_str(),
                   ref::describe(command_before_).c_str());
    checker_.equal("register_refused", cycle_, refused, command_refused_, "window sum %u", window_sum_);
  }

  // Apply each walk step to the model in the cycle it is granted, which is
  // every cycle from kWalkStart on in which no other source asks and no
  // write was granted the cycle before.
  void follow_walk() {
    Vconn_engine& engine = *engine_;
    if (clear_start_) {
      if (!walking()) {
        walk_from_ = cycle_ + kWalkStart;
        walk_next_ = 0;
      }
      start_cycle_ = cycle_;
      clear_start_ = false;
    }

    // busy while the walk runs and a step is in stage A or B
    bool running = walking() && cycle_ >= walk_from_;
    bool busy = running || (last_step_ != kNever && cycle_ <= last_step_ + 2);
    busy_seen_ = engine.clear_busy;
    if (cycle_ != start_cycle_)
      checker_.equal("clear_busy", cycle_, engine.clear_busy, busy, "walk at record %d", walk_next_);

    if (!running || !engine.ready || slot_->requested || slot_->bubble) return;
    model_.clear_high_water(connection(walk_next_));
    slot_->step = true;
    slot_->address = walk_next_;
    step_cycle_[walk_next_] = cycle_;
    last_step_ = cycle_;
    walk_next_++;
  }

  // Check H >= O and the below bit on every record write, and match the
  // write to the slot granted three cycles before.
  void check_record_write() {
    const auto& root = *engine_->rootp;
    bool written = root.conn_engine__DOT__enable && root.conn_engine__DOT__valid_c;
    int address = root.conn_engine__DOT__address_c;
    if (written) {
      const uint32_t* words = root.conn_engine__DOT__record_c.data();
      ref::Connection record = unpack_record(words);
      bool below = get_bits(words, kBelowBit, 1);
      writes_++;
      checker_.truth("high_water_above", cycle_, record.high_water >= record.outstanding,
                     "record %d written with H %u below O %u", address, record.high_water, record.outstanding);
      checker_.equal("below_bit", cycle_, below, record.outstanding < record.high_water,
                     "record %d written with O %u and H %u", address, record.outstanding, record.high_water);
    }
    if (cycle_ < kWriteDelay) return;

    const Slot& granted = slots_[(cycle_ - kWriteDelay) % kSlotHistory];
    if (granted.bubble)
      checker_.truth("write_bubble", cycle_, !written, "record %d written from the empty slot behind a write",
                     address);
    else if (granted.handshake)
      checker_.truth("record_write_slot", cycle_, written && address == granted.address,
                     "record %d granted %d cycles before, record %d written", granted.address, kWriteDelay,
                     written ? address : -1);
    else if (granted.step)
      checker_.truth("walk_step", cycle_, written && address == granted.address,
                     "walk step for record %d due %d cycles before, record %d written", granted.address,
                     kWriteDelay, written ? address : -1);
    else if (!granted.requested)
      checker_.truth("idle_slot", cycle_, !written, "record %d written from a slot no source asked for", address);
  }

  void check_events(uint32_t events) {
    for (int b = 0; b < kEventBits; ++b)
      if (events >> b & 1) event_totals_[b]++;
    uint32_t ordered = events & ~1u;
    if (!ordered) return;
    if (event_queue_.empty()) {
      checker_.truth("events", cycle_, false, "events 0x%x with no operation", events);
      return;
    }
    checker_.equal("events", cycle_, ordered, event_queue_.front(), "event pulses of one operation");
    event_queue_.pop_front();
  }

 public:
  // Buffers the engine can still grant, as decided at the segment handshakes
  int available_ = 0;
  std::deque<uint32_t> promised_;
  uint64_t event_totals_expected_port_abort_ = 0;

  // Hand buffers to the engine, each handle used once
  void supply(int count) {
    for (int i = 0; i < count; ++i) {
      uint32_t id = next_buffer_++ & 0x7FFF;
      if (id == 0 && next_buffer_ > 1) generation_++;
      supply_.push_back(static_cast<uint32_t>(generation_) << 16 | id);
    }
  }

  uint32_t next_buffer_ = 0;
  uint16_t generation_ = 2;
};

}  // namespace

namespace {

// Sender side of one connection
struct Sender {
  int connection = 0;
  int port = 0;
  uint16_t next = 0;
  uint16_t message = 1;
  uint16_t index = 0;
  bool open = false;
};

ref::Segment data_segment(Sender& sender, unit::Random& random) {
  ref::Segment s;
  s.connection = static_cast<uint16_t>(sender.connection);
  s.sequence = sender.next++;
  s.first = !sender.open;
  s.message = sender.message;
  s.index = s.first ? 0 : sender.index;
  s.last = random.chance(30);
  s.length = static_cast<uint16_t>(random.below(1485));
  sender.index = static_cast<uint16_t>(s.index + 1);
  sender.open = !s.last;
  if (s.last) sender.message++;
  return s;
}

ref::Segment sync_segment(int connection, uint16_t last_sent) {
  ref::Segment s;
  s.sync = true;
  s.connection = static_cast<uint16_t>(connection);
  s.sequence = last_sent;
  return s;
}

// Let the queue refill with no segment in flight, so that no answer depends
// on a buffer arriving between the handshake and the decision.
void resume_feed(Bench& bench) {
  if (bench.feed_) return;
  bench.hold_segments_ = true;
  bench.run(8);
  bench.feed_ = true;
  bench.run(16);
  bench.hold_segments_ = false;
}

void read_and_clear(Bench& bench, int c) { bench.commands_.push_back({false, c, {}, true}); }

Bench* start(unit::Checker& checker, uint64_t seed) {
  Bench* bench = new Bench(checker, seed);
  bench->reset();
  bench->supply(40000);
  return bench;
}

void finish(Bench& bench) {
  bench.settle();
  bench.compare_records(bench.touched_);
  bench.check_credit_home(bench.touched_);
  uint64_t totals[kEventBits];
  for (int b = 0; b < kEventBits; ++b) totals[b] = bench.model_.counter(kEventCounters[b]);
  for (int b = 0; b < kEventBits; ++b)
    bench.checker_.equal("event_totals", bench.cycle_, bench.event_totals_[b], totals[b], "%s", kEventNames[b]);
  std::printf("  %llu granted, %llu retried, %llu dropped, %llu refused, %llu updates, %llu aborts\n",
              static_cast<unsigned long long>(bench.granted_), static_cast<unsigned long long>(bench.retried_),
              static_cast<unsigned long long>(bench.dropped_), static_cast<unsigned long long>(bench.refused_),
              static_cast<unsigned long long>(bench.pops_), static_cast<unsigned long long>(bench.aborts_));
  std::printf("  %llu record writes, %llu read-and-clears, longest response %llu cycles\n",
              static_cast<unsigned long long>(bench.writes_), static_cast<unsigned long long>(bench.clears_),
              static_cast<unsigned long long>(bench.longest_response_));
}

// Random streams at full rate on a set of connections, once with
// read-and-clears and walks of the high-water clear
void test_random(unit::Checker& checker, uint64_t seed, uint64_t cycles, bool clears) {
  checker.begin(clears ? "random operation stream with high-water clears" : "random operation stream");
  std::unique_ptr<Bench> bench(start(checker, seed));
  unit::Random& random = bench->random_;
  constexpr int kConnections = 48;
  std::vector<Sender> senders(kConnections);
  for (int i = 0; i < kConnections; ++i) {
    senders[i].connection = Bench::connection(i * 21 + 3);
    senders[i].port = i % 2;
    bench->configure(senders[i].connection, true, senders[i].port, i % 4, 8 + random.below(300));
  }
  bench->drain();

  int starve = 0;
  for (uint64_t i = 0; i < cycles; ++i) {
    // segments: in order, gaps, late, duplicates, syncs, wrong port
    for (int p = 0; p < kPorts; ++p) {
      if (bench->segments_[p].size() > 1 || !random.chance(80)) continue;
      Sender& sender = senders[random.below(kConnections / 2) * 2 + p];
      int choice = random.below(100);
      if (choice < 75) {
        bench->send(p, data_segment(sender, random));
      } else if (choice < 80) {
        sender.next = static_cast<uint16_t>(sender.next + 1 + random.below(4));
        bench->send(p, data_segment(sender, random));
      } else if (choice < 85) {
        ref::Segment late = data_segment(sender, random);
        late.sequence = static_cast<uint16_t>(late.sequence - 1 - random.below(40));
        bench->send(p, late);
      } else if (choice < 90) {
        bench->send(p, sync_segment(sender.connection, static_cast<uint16_t>(sender.next - 1)));
      } else if (choice < 93) {
        bench->send(1 - p, data_segment(sender, random));
      } else {
        ref::Segment far = data_segment(sender, random);
        far.sequence = static_cast<uint16_t>(far.sequence + random.below(60000));
        bench->send(p, far);
      }
    }

    // credit returns for granted buffers
    if (!bench->outstanding_.empty() && random.chance(35)) {
      auto it = bench->outstanding_.begin();
      std::advance(it, random.below(static_cast<uint32_t>(bench->outstanding_.size())));
      bench->give_credit(it->first);
    }

    // register reads and writes, some of them past the window-sum limit
    if (bench->commands_.empty() && random.chance(3)) {
      Sender& sender = senders[random.below(kConnections)];
      if (clears && random.chance(30)) read_and_clear(*bench, sender.connection);
      else if (random.chance(30)) bench->commands_.push_back({false, sender.connection, {}});
      else bench->configure(sender.connection, random.chance(90), sender.port, random.below(4),
                            random.chance(10) ? 20000 + random.below(8672) : random.below(600));
    }

    if (clears && !bench->walking() && !bench->busy_seen_ && random.chance(1)) bench->start_clear();

    // sweep ticks and back-pressure on the update ports
    if (random.chance(1)) bench->sweep_pending_++;
    for (int p = 0; p < kPorts; ++p) bench->credit_ready_percent_[p] = (i / 3000) % 3 == p ? 20 : 90;
    bench->claim_ready_percent_ = 70;

    // prefetch starvation phases give RETRY answers
    if (starve == 0 && random.chance(1) && random.chance(20)) {
      bench->feed_ = false;
      starve = 300;
    }
    if (starve > 0 && --starve == 0) resume_feed(*bench);
    bench->step();
    if (i % 50000 == 0 && i) std::printf("  cycle %llu\n", static_cast<unsigned long long>(i));
  }
  resume_feed(*bench);
  bench->drain();
  finish(*bench);
  checker.end();
}

// Send a run of in-order segments, returning credit as it goes
void traffic(Bench& bench, Sender& sender, int count, int return_percent) {
  for (int i = 0; i < count; ++i) {
    bench.send(sender.port, data_segment(sender, bench.random_));
    while (!bench.segments_[sender.port].empty()) {
      if (bench.random_.chance(return_percent)) bench.give_credit(sender.connection);
      bench.step();
    }
  }
}

Sender open_connection(Bench& bench, int slot, int port, int window) {
  Sender sender;
  sender.connection = Bench::connection(slot);
  sender.port = port;
  bench.configure(sender.connection, true, port, slot % 4, window);
  bench.drain();
  return sender;
}

// Review finding 3: cut, raise, disable and enable under traffic
void test_window_changes(unit::Checker& checker, uint64_t seed) {
  checker.begin("window cut, raise and disable under traffic");
  std::unique_ptr<Bench> bench(start(checker, seed));
  Sender sender = open_connection(*bench, 7, 0, 16);
  traffic(*bench, sender, 10, 0);
  bench->configure(sender.connection, true, 0, 3, 8);
  traffic(*bench, sender, 6, 50);
  bench->configure(sender.connection, true, 0, 3, 40);
  traffic(*bench, sender, 20, 60);
  bench->configure(sender.connection, false, 0, 3, 40);
  traffic(*bench, sender, 10, 60);
  bench->configure(sender.connection, true, 0, 3, 40);
  traffic(*bench, sender, 10, 60);
  bench->configure(sender.connection, false, 0, 3, 0);
  traffic(*bench, sender, 5, 60);
  finish(*bench);
  checker.end();
}

// Review finding 4: swapped, duplicated and far-late segments across the wrap
void test_wrap(unit::Checker& checker, uint64_t seed) {
  checker.begin("reordered segments across the sequence wrap");
  std::unique_ptr<Bench> bench(start(checker, seed));
  Sender sender = open_connection(*bench, 9, 1, 28672);

  // walk E up to the wrap with syncs, then shrink the window
  for (uint16_t target : {28000, 56000, 65500}) {
    bench->send(1, sync_segment(sender.connection, static_cast<uint16_t>(target - 1)));
    bench->drain();
    sender.next = target;
  }
  bench->configure(sender.connection, true, 1, 0, 64);
  bench->drain();
  for (int round = 0; round < 12; ++round) {
    ref::Segment a = data_segment(sender, bench->random_);
    ref::Segment b = data_segment(sender, bench->random_);
    bench->send(1, b);
    bench->send(1, a);
    bench->send(1, b);
    ref::Segment far = a;
    far.sequence = static_cast<uint16_t>(a.sequence - 30000);
    bench->send(1, far);
    bench->drain();
    for (int i = 0; i < 2; ++i) bench->give_credit(sender.connection);
  }
  finish(*bench);
  checker.end();
}

// Lost last segment and a fully lost window, both recovered by a sync
void test_sync_recovery(unit::Checker& checker, uint64_t seed) {
  checker.begin("sync recovery of lost segments");
  std::unique_ptr<Bench> bench(start(checker, seed));
  Sender sender = open_connection(*bench, 11, 0, 12);
  traffic(*bench, sender, 5, 100);
  data_segment(sender, bench->random_);
  bench->send(0, sync_segment(sender.connection, static_cast<uint16_t>(sender.next - 1)));
  bench->drain();
  for (int i = 0; i < 12; ++i) data_segment(sender, bench->random_);
  bench->send(0, sync_segment(sender.connection, static_cast<uint16_t>(sender.next - 1)));
  bench->send(0, sync_segment(sender.connection, static_cast<uint16_t>(sender.next - 1)));
  bench->drain();
  traffic(*bench, sender, 4, 100);
  finish(*bench);
  checker.end();
}

// Back-to-back operations on one connection at every spacing
void test_spacing(unit::Checker& checker, uint64_t seed) {
  checker.begin("back-to-back operations at spacing 0..5");
  std::unique_ptr<Bench> bench(start(checker, seed));
  Sender zero = open_connection(*bench, 13, 0, 64);
  Sender one = zero;
  one.port = 1;
  for (int spacing = 0; spacing <= 5; ++spacing) {
    for (int kind = 0; kind < 4; ++kind) {
      bench->send(0, data_segment(zero, bench->random_));
      bench->run(spacing);
      if (kind == 0) bench->give_credit(zero.connection);
      if (kind == 1) bench->configure(zero.connection, true, 0, 1, 48 + spacing);
      if (kind == 2) bench->send(1, data_segment(one, bench->random_));
      if (kind == 3) bench->commands_.push_back({false, zero.connection, {}});
      bench->drain();
      zero.next = bench->model_.connection(zero.connection).expected;
      one.next = zero.next;
    }
  }
  finish(*bench);
  checker.end();
}

// One port's updates held back while the other port's flow
void test_credit_ports(unit::Checker& checker, uint64_t seed) {
  checker.begin("per-port credit update queues");
  std::unique_ptr<Bench> bench(start(checker, seed));
  std::vector<Sender> senders;
  for (int i = 0; i < 8; ++i) senders.push_back(open_connection(*bench, 20 + i, i % 2, 32));
  bench->credit_ready_percent_[0] = 0;
  uint64_t before = bench->pops_;
  for (int round = 0; round < 6; ++round)
    for (Sender& sender : senders) traffic(*bench, sender, 2, 100);
  bench->drain();
  uint64_t flowed = bench->pops_ - before;
  checker.truth("credit_ports", bench->cycle_, flowed > 0, "port 1 updates stopped while port 0 was held");
  std::printf("  %llu updates on port 1 while port 0 was held\n", static_cast<unsigned long long>(flowed));
  finish(*bench);
  checker.end();
}

// Abort scan of one port while the other keeps sending
void test_abort_scan(unit::Checker& checker, uint64_t seed) {
  checker.begin("port-down scan under traffic");
  std::unique_ptr<Bench> bench(start(checker, seed));
  std::vector<Sender> senders;
  for (int i = 0; i < 12; ++i) senders.push_back(open_connection(*bench, 100 + 37 * i, i % 2, 40));
  for (Sender& sender : senders) {
    ref::Segment first = data_segment(sender, bench->random_);
    first.last = false;
    sender.open = true;
    bench->send(sender.port, first);
    bench->drain();
  }
  bench->port_down_[0] = true;
  bench->abort_ready_percent_ = 60;
  int cycles = 0;
  while (!bench->scan_done_[0] && cycles++ < 4000) {
    Sender& sender = senders[1 + 2 * bench->random_.below(6)];
    if (bench->segments_[1].empty()) bench->send(1, data_segment(sender, bench->random_));
    if (bench->random_.chance(20)) bench->give_credit(sender.connection);
    bench->step();
  }
  checker.truth("scan_done", bench->cycle_, bench->scan_done_[0], "scan of port 0 not done");
  for (Sender& sender : senders)
    if (sender.port == 0)
      checker.equal("scan_closed", bench->cycle_, bench->model_.connection(sender.connection).open, 0,
                    "connection %d open after the scan", sender.connection);
  bench->port_down_[0] = false;
  bench->run(10);
  checker.equal("scan_done_falls", bench->cycle_, bench->engine_->scan_done[0], 0, "scan_done held");
  finish(*bench);
  checker.equal("port_aborts", bench->cycle_, bench->event_totals_[0], 6, "port_abort pulses");
  checker.end();
}

// Window writes up to and past the window-sum limit
void test_refusals(unit::Checker& checker, uint64_t seed) {
  checker.begin("window-sum refusals");
  std::unique_ptr<Bench> bench(start(checker, seed));
  int windows[] = {20000, 8000, 672, 1, 0, 5, 28672};
  for (int i = 0; i < 7; ++i) bench->configure(Bench::connection(200 + i), true, 0, 0, windows[i]);
  bench->drain();
  checker.equal("refusals", bench->cycle_, bench->refused_, 3, "writes past 28,672");
  finish(*bench);
  checker.end();
}

// Arbiter turns with all nine sources requesting at once
void test_round_robin(unit::Checker& checker, uint64_t seed) {
  checker.begin("round-robin turns of all nine sources under full load");
  std::unique_ptr<Bench> bench(start(checker, seed));
  unit::Random& random = bench->random_;

  // Bind records 0 to 419 to port 1 and records 420 to 839 to port 0, each
  // with an open message, so that every step either scan takes during the
  // stretch writes a port-down entry. Each scan takes about 310 steps there.
  constexpr int kScanOneEnd = 420;
  constexpr int kScanZeroEnd = 840;
  for (int slot = 0; slot < kScanZeroEnd; ++slot)
    bench->configure(Bench::connection(slot), true, slot < kScanOneEnd, slot % 4, 1);
  bench->drain(20000);
  for (int slot = 0; slot < kScanZeroEnd; ++slot) {
    Sender record;
    record.connection = Bench::connection(slot);
    record.port = slot < kScanOneEnd;
    ref::Segment first = data_segment(record, random);
    first.last = false;
    bench->send(record.port, first);
  }
  bench->drain(20000);

  // open the senders above both ranges and hold buffers on each
  constexpr int kSenders = 8;
  std::vector<Sender> senders;
  for (int i = 0; i < kSenders; ++i)
    senders.push_back(open_connection(*bench, kScanZeroEnd + 40 + 20 * i, i % 2, 1000));
  for (Sender& sender : senders) traffic(*bench, sender, 60, 0);
  bench->drain();

  // let every pending update out
  int quiet = 0;
  for (int i = 0; i < 20000 && quiet < 64; ++i) {
    bench->step();
    quiet = bench->credit_seen_[0] < 0 && bench->credit_seen_[1] < 0 ? quiet + 1 : 0;
  }
  checker.truth("credit_quiet", bench->cycle_, quiet >= 64, "updates still going out before the stretch");

  // Each scan must report the records of its range in order.
  int next_scan[kPorts] = {kScanOneEnd, 0};
  auto follow_scan = [&](int connection) {
    int port = bench->model_.connection(connection).port;
    checker.equal("scan_order", bench->cycle_, connection / 4, next_scan[port], "port-down entry of port %d", port);
    next_scan[port] = connection / 4 + 1;
    return port;
  };

  // Start the scan of port 0 and stop at its first entry, so that it walks
  // its own range while the scan of port 1 walks the other. The stretch then
  // sends segments from both ports while both are down, which the block never
  // does, but it is the only way for all nine sources to request at once.
  bench->abort_ready_percent_ = 100;
  bench->port_down_[0] = true;
  for (int i = 0; i < 4000 && bench->abort_seen_ < 0; ++i) bench->step();
  checker.truth("scan_order", bench->cycle_, bench->abort_seen_ >= 0, "no port-down entry from port 0");
  if (bench->abort_seen_ >= 0) follow_scan(bench->abort_seen_);

  // Lift the one-request rule of the ports so that each segment input offers a
  // fresh segment in the cycle after every handshake. Every response is still
  // checked against the model. Only reads are sent, because a register write
  // leaves an empty slot behind it. Returns go to the senders of port 0, which
  // keeps updates pending there, and the sweep keeps them pending on port 1. Random
  // back-pressure on the updates and random gaps between register reads move
  // the pops and reads to every position in the rotation, because each would
  // otherwise request again a fixed number of cycles after its turn.
  constexpr int kStretch = 2700;
  constexpr int kTail = 8;
  struct Cycle {
    uint32_t offered;
    uint32_t accepted;
    int credit[kPorts];
    int abort;
    bool tick;
  };
  std::vector<Cycle> seen;
  std::vector<int> swept;
  auto note_swept = [&](const int* credit) {
    for (int p = 0; p < kPorts; ++p)
      if (credit[p] >= 0 && credit[p] / 4 < kScanZeroEnd) swept.push_back(credit[p] / 4);
  };
  bench->back_to_back_ = true;
  bench->credit_ready_percent_[0] = 50;
  bench->credit_ready_percent_[1] = 50;
  bench->port_down_[1] = true;
  for (int i = 0; i < kStretch + kTail; ++i) {
    if (i < kStretch) {
      for (int p = 0; p < kPorts; ++p)
        if (bench->segments_[p].empty())
          bench->send(p, data_segment(senders[2 * random.below(kSenders / 2) + p], random));
      for (int attempt = 0; attempt < 2 * kSenders && bench->returns_.empty(); ++attempt) {
        int chosen = attempt < kSenders ? 2 * random.below(kSenders / 2) : attempt - kSenders;
        bench->give_credit(senders[chosen].connection);
      }
      if (bench->commands_.empty() && !bench->command_busy_ && random.chance(50))
        bench->commands_.push_back({false, senders[random.below(kSenders)].connection, {}});
    }

    // Tick the sweep in about half of the cycles, and stop in time for its
    // last request to be served within the stretch.
    bench->sweep_pending_ = i < kStretch - 16;
    bench->step();
    seen.push_back({bench->offered_, bench->accepted_, {bench->credit_seen_[0], bench->credit_seen_[1]},
                    bench->abort_seen_, bench->tick_seen_});
    note_swept(bench->credit_seen_);
  }
  bench->back_to_back_ = false;
  bench->credit_ready_percent_[0] = 100;
  bench->credit_ready_percent_[1] = 100;

  // Date every turn to its grant. Segments, returns and register commands
  // show as handshakes. A pop shows as the update it offers 4 cycles after its
  // turn, and a scan step as its port-down entry 3 cycles after, because the
  // abort output is always ready here.
  constexpr int kPopDelay = 4;
  constexpr int kScanDelay = 3;
  const char* const names[kSources] = {"segment 0", "segment 1", "return",   "pop 0", "pop 1",
                                       "scan 0",    "scan 1",    "register", "sweep"};
  auto name = [&](int source) { return source < 0 ? "no source" : names[source]; };
  std::vector<int> turn(kStretch, -1);
  auto take_turn = [&](int cycle, int source) {
    if (cycle < 0 || cycle >= kStretch) return;
    checker.truth("arbiter_turns", bench->cycle_, turn[cycle] < 0, "%s and %s both took stretch cycle %d",
                  name(turn[cycle]), names[source], cycle);
    checker.truth("arbiter_turns", bench->cycle_, seen[cycle].offered >> source & 1,
                  "%s took stretch cycle %d without a request", names[source], cycle);
    turn[cycle] = source;
  };
  for (int i = 0; i < kStretch + kTail; ++i) {
    for (int k = 0; k < kSources; ++k)
      if (seen[i].accepted >> k & 1) take_turn(i, k);
    for (int p = 0; p < kPorts; ++p)
      if (seen[i].credit[p] >= 0) take_turn(i - kPopDelay, kSourcePop + p);
    if (seen[i].abort >= 0) take_turn(i - kScanDelay, kSourceScan + follow_scan(seen[i].abort));
  }

  // A sweep turn shows at no port when it happens. Its request follows from
  // the ticks, and since a segment requests in every cycle, the arbiter grants
  // some source in every cycle, so a cycle with no other turn is the sweep's.
  // The updates that the sweep raises confirm the count after the stretch.
  bool sweep_waiting = false;
  uint64_t sweeps = 0;
  for (int i = 0; i < kStretch; ++i) {
    if (sweep_waiting) seen[i].offered |= 1u << kSourceSweep;
    if (turn[i] < 0 && sweep_waiting) {
      turn[i] = kSourceSweep;
      sweeps++;
    }
    checker.truth("arbiter_turns", bench->cycle_, turn[i] >= 0, "no turn in stretch cycle %d", i);
    sweep_waiting = seen[i].tick || (sweep_waiting && turn[i] != kSourceSweep);
  }
  checker.truth("arbiter_turns", bench->cycle_, !sweep_waiting, "sweep still waiting after the stretch");

  // Nine sources share the arbiter, and it grants one of them in every cycle
  // in which any requests. While a source keeps its request up, each of the
  // other eight therefore takes at most one turn before its own.
  constexpr int kWaitLimit = kSources - 1;
  int wait[kSources] = {};
  int longest[kSources] = {};
  uint64_t offers[kSources] = {};
  uint64_t turns[kSources] = {};
  int passed[kSources][kSources] = {};
  for (int i = 0; i < kStretch; ++i) {
    int taker = turn[i];
    for (int k = 0; k < kSources; ++k) {
      bool asking = seen[i].offered >> k & 1;
      offers[k] += asking;
      if (asking && taker != k && taker >= 0) {
        wait[k]++;
        checker.truth("arbiter_overtake", bench->cycle_, ++passed[k][taker] <= 1,
                      "%s took a second turn while %s waited, stretch cycle %d", names[taker], names[k], i);
        continue;
      }
      if (taker == k) {
        turns[k]++;
        longest[k] = std::max(longest[k], wait[k]);
      }
      wait[k] = 0;
      std::fill(passed[k], passed[k] + kSources, 0);
    }
  }

  // check the longest wait, counting a wait still open at the end
  for (int k = 0; k < kSources; ++k) {
    longest[k] = std::max(longest[k], wait[k]);
    checker.truth("arbiter_sources", bench->cycle_, offers[k] > 0 && turns[k] > 0,
                  "%s requested in %llu cycles and took %llu turns", names[k],
                  static_cast<unsigned long long>(offers[k]), static_cast<unsigned long long>(turns[k]));
    checker.truth("arbiter_wait", bench->cycle_, longest[k] <= kWaitLimit, "%s waited %d cycles, limit %d",
                  names[k], longest[k], kWaitLimit);
    std::printf("  %-9s requested in %4llu of %d cycles, %3llu turns, longest wait %d cycles\n", names[k],
                static_cast<unsigned long long>(offers[k]), kStretch, static_cast<unsigned long long>(turns[k]),
                longest[k]);
  }
  int reached = *std::max_element(longest, longest + kSources);
  checker.equal("arbiter_reach", bench->cycle_, reached, kWaitLimit, "longest wait of any source");

  // Both segment inputs and the return input request in every cycle, so their
  // turn counts differ by at most one, and each takes one in every nine cycles.
  uint64_t most = *std::max_element(turns, turns + kSourcePop);
  for (int k = 0; k < kSourcePop; ++k) {
    checker.equal("arbiter_load", bench->cycle_, offers[k], kStretch, "cycles in which %s requested", names[k]);
    checker.truth("arbiter_share", bench->cycle_, turns[k] + 1 >= most && turns[k] >= kStretch / kSources,
                  "%s took %llu turns in %d cycles, most %llu", names[k], static_cast<unsigned long long>(turns[k]),
                  kStretch, static_cast<unsigned long long>(most));
  }

  // finish both scans and let out the updates that the sweep raised
  for (int i = 0; i < 8000 && !(bench->scan_done_[0] && bench->scan_done_[1]); ++i) {
    bench->step();
    note_swept(bench->credit_seen_);
  }
  checker.truth("scan_done", bench->cycle_, bench->scan_done_[0] && bench->scan_done_[1], "scans not done");
  for (int i = 0, idle = 0; i < 8000 && idle < 64; ++i) {
    bench->step();
    note_swept(bench->credit_seen_);
    idle = bench->credit_seen_[0] < 0 && bench->credit_seen_[1] < 0 ? idle + 1 : 0;
  }

  // The sweep visits the records from 0 upwards, and no other operation
  // raises an update for the records of the two ranges, so each of its turns
  // sends exactly one update, for the next record.
  std::sort(swept.begin(), swept.end());
  bool in_order = swept.size() == sweeps;
  for (size_t n = 0; in_order && n < swept.size(); ++n) in_order = swept[n] == static_cast<int>(n);
  checker.truth("sweep_records", bench->cycle_, in_order, "%zu records updated, %llu sweep turns", swept.size(),
                static_cast<unsigned long long>(sweeps));
  std::printf("  scans reached records %d and %d, %zu records swept\n", next_scan[1], next_scan[0], swept.size());

  bench->port_down_[0] = false;
  bench->port_down_[1] = false;
  bench->run(10);
  bench->drain();
  finish(*bench);
  checker.end();
}

// Wait until no source asks for a slot, so that the next operations issue in
// the cycles they are offered.
void idle(Bench& bench) {
  bench.drain();
  int quiet = 0;
  for (int i = 0; i < 2000 && quiet < 16; ++i) {
    bench.step();
    quiet = bench.offered_ == 0 ? quiet + 1 : 0;
  }
  bench.checker_.truth("engine_idle", bench.cycle_, quiet >= 16, "sources still asking");
}

ref::Connection read_back(Bench& bench, int c) {
  bench.commands_.push_back({false, c, {}});
  while (!bench.commands_.empty() || bench.command_busy_) bench.step();
  return bench.done_record_;
}

// Open a connection on port 0 and bring it to the given O and H. Port 0's
// updates are held from the first return on, so that the connection stays
// pending and no pop takes a slot between the operations of the case.
Sender mark(Bench& bench, int slot, int high, int outstanding) {
  Sender sender = open_connection(bench, slot, 0, 64);
  traffic(bench, sender, high, 0);
  bench.credit_ready_percent_[0] = 0;
  for (int i = outstanding; i < high; ++i) bench.give_credit(sender.connection);
  idle(bench);
  const ref::Connection& record = bench.model_.connection(sender.connection);
  bench.checker_.equal("high_water_setup", bench.cycle_, record.outstanding << 16 | record.high_water,
                       static_cast<uint64_t>(outstanding) << 16 | high, "O and H of connection %d",
                       sender.connection);
  return sender;
}

// Start the walk and stop in the cycle in which its step for the record is due
void walk_to(Bench& bench, int slot) {
  bench.start_clear();
  bench.step();
  while (bench.walking() && bench.walk_next_ < slot) bench.step();
}

void finish_walk(Bench& bench) {
  int i = 0;
  for (; i < 20000 && (bench.walking() || bench.busy_seen_); ++i) bench.step();
  bench.checker_.truth("walk_done", bench.cycle_, !bench.walking() && !bench.busy_seen_,
                       "walk at record %d after %d cycles", bench.walk_next_, i);
  bench.drain();
}

// Compare a read-and-clear's value and the record after it with the values
// worked out from the order of the operations
void expect_marks(Bench& bench, int c, int read, int outstanding, int high) {
  bench.credit_ready_percent_[0] = 100;
  if (read >= 0)
    bench.checker_.equal("high_water_table", bench.cycle_, bench.done_record_.high_water, read,
                         "H read by the read-and-clear of connection %d", c);
  ref::Connection after = read_back(bench, c);
  bench.checker_.equal("high_water_table", bench.cycle_, after.outstanding << 16 | after.high_water,
                       static_cast<uint64_t>(outstanding) << 16 | high, "O and H of connection %d afterwards", c);
}

// Cycles between a clear and the other operation, in either order. Both
// offered in one cycle issue one cycle apart, so spacings 0 to 6 of the
// requests give 1 to 6 cycles between the operations in each order.
struct Cover {
  const char* name;
  std::set<int> clear_first;
  std::set<int> other_first;

  void note(uint64_t clear, uint64_t other) {
    if (clear < other) clear_first.insert(static_cast<int>(other - clear));
    else other_first.insert(static_cast<int>(clear - other));
  }

  static std::string list(const std::set<int>& seen) {
    std::string text;
    for (int d : seen) text += " " + std::to_string(d);
    return text;
  }

  void check(unit::Checker& checker, uint64_t cycle) const {
    std::string missing;
    for (int d = 1; d <= 6; ++d) {
      if (!clear_first.count(d)) missing += " clear first by " + std::to_string(d);
      if (!other_first.count(d)) missing += " clear second by " + std::to_string(d);
    }
    checker.truth("clear_spacing_cover", cycle, missing.empty(), "%s never with%s", name, missing.c_str());
    std::printf("  %s, clear first by%s, clear second by%s cycles\n", name, list(clear_first).c_str(),
                list(other_first).c_str());
  }
};

// A read-and-clear and a walk step beside grants and returns on one
// connection, from O < H and from O = H, at spacing 0..6
void test_clear_spacing(unit::Checker& checker, uint64_t seed) {
  checker.begin("read-and-clear and walk step beside grants and returns at spacing 0..6");
  std::unique_ptr<Bench> bench(start(checker, seed));
  unit::Random& random = bench->random_;
  Cover command_grant{"read-and-clear and grant", {}, {}};
  Cover command_return{"read-and-clear and return", {}, {}};
  Cover step_grant{"walk step and grant", {}, {}};
  Cover step_return{"walk step and return", {}, {}};
  int slot = 16;

  for (int spacing = 0; spacing <= 6; ++spacing) {
    for (int high : {7, 5}) {
      // read-and-clear and grant in both orders
      for (bool clear_first : {true, false}) {
        Sender sender = mark(*bench, slot++, high, 5);
        if (clear_first) read_and_clear(*bench, sender.connection);
        else bench->send(0, data_segment(sender, random));
        bench->run(spacing);
        if (clear_first) bench->send(0, data_segment(sender, random));
        else read_and_clear(*bench, sender.connection);
        bench->drain();
        command_grant.note(bench->command_cycle_, bench->segment_cycle_[0]);
        bool before = bench->command_cycle_ < bench->segment_cycle_[0];
        expect_marks(*bench, sender.connection, before ? high : std::max(high, 6), 6, 6);
      }

      // walk step and grant in both orders
      for (bool step_first : {true, false}) {
        Sender sender = mark(*bench, slot++, high, 5);
        int record = sender.connection / 4;
        walk_to(*bench, step_first ? record : record - spacing);
        if (step_first) bench->run(spacing);
        bench->send(0, data_segment(sender, random));
        finish_walk(*bench);
        step_grant.note(bench->step_cycle_[record], bench->segment_cycle_[0]);
        expect_marks(*bench, sender.connection, -1, 6, 6);
      }
    }

    // read-and-clear and return in both orders, from O = 5 and H = 7
    for (bool clear_first : {true, false}) {
      Sender sender = mark(*bench, slot++, 7, 5);
      if (clear_first) read_and_clear(*bench, sender.connection);
      else bench->give_credit(sender.connection);
      bench->run(spacing);
      if (clear_first) bench->give_credit(sender.connection);
      else read_and_clear(*bench, sender.connection);
      bench->drain();
      command_return.note(bench->command_cycle_, bench->return_cycle_);
      bool before = bench->command_cycle_ < bench->return_cycle_;
      expect_marks(*bench, sender.connection, 7, 4, before ? 5 : 4);
    }

    // walk step and return in both orders
    for (bool step_first : {true, false}) {
      Sender sender = mark(*bench, slot++, 7, 5);
      int record = sender.connection / 4;
      walk_to(*bench, step_first ? record : record - spacing);
      if (step_first) bench->run(spacing);
      bench->give_credit(sender.connection);
      finish_walk(*bench);
      step_return.note(bench->step_cycle_[record], bench->return_cycle_);
      bool before = bench->step_cycle_[record] < bench->return_cycle_;
      expect_marks(*bench, sender.connection, -1, 4, before ? 5 : 4);
    }

    // a read-and-clear ahead of four back-to-back grants
    Sender sender = mark(*bench, slot++, 7, 5);
    read_and_clear(*bench, sender.connection);
    bench->run(spacing);
    bench->back_to_back_ = true;
    for (int i = 0; i < 4; ++i) bench->send(0, data_segment(sender, random));
    bench->drain();
    bench->back_to_back_ = false;
    expect_marks(*bench, sender.connection, -1, 9, 9);
  }

  // back-to-back grants raise H by one each, with no clear
  for (int high : {5, 7}) {
    Sender sender = mark(*bench, slot++, high, 5);
    bench->back_to_back_ = true;
    for (int i = 0; i < 6; ++i) bench->send(0, data_segment(sender, random));
    bench->drain();
    bench->back_to_back_ = false;
    expect_marks(*bench, sender.connection, -1, 11, 11);
  }

  command_grant.check(checker, bench->cycle_);
  command_return.check(checker, bench->cycle_);
  step_grant.check(checker, bench->cycle_);
  step_return.check(checker, bench->cycle_);
  finish(*bench);
  checker.end();
}

// A configuration write with the walk's step for the same record due in the
// empty slot behind it
void test_write_walk(unit::Checker& checker, uint64_t seed) {
  checker.begin("configuration write with the walk due behind it");
  std::unique_ptr<Bench> bench(start(checker, seed));
  struct Case {
    int window;
    int outstanding;
    int written;
  };
  const Case cases[] = {{8, 0, 16}, {8, 3, 16}, {16, 0, 8}, {16, 2, 8}, {8, 1, 8}, {8, 0, 0}};
  int slot = 40;
  for (const Case& item : cases) {
    Sender sender = open_connection(*bench, slot++, 0, item.window);
    traffic(*bench, sender, item.outstanding, 0);
    idle(*bench);
    int record = sender.connection / 4;
    walk_to(*bench, record);
    bench->configure(sender.connection, item.written > 0, 0, 1, item.written);
    finish_walk(*bench);
    checker.equal("walk_after_write", bench->cycle_, bench->step_cycle_[record] - bench->command_cycle_, 2,
                  "cycles from the write of W %d to %d to the step on connection %d", item.window, item.written,
                  sender.connection);
    checker.equal("walk_window_sum", bench->cycle_, bench->window_sum_, bench->model_.window_sum(),
                  "WINDOW_SUM from window_delta after W %d to %d with O %d", item.window, item.written,
                  item.outstanding);
    read_back(*bench, sender.connection);
  }
  finish(*bench);
  checker.end();
}

// A walk beside segments on both ports, returns, register commands and the
// sweep. A step takes every slot that no other source asks for, outside the
// empty slot behind a write, so the walk ends 3 cycles after the 1,024th
// such slot since its start, once the last step has left stage B.
void test_walk_traffic(unit::Checker& checker, uint64_t seed) {
  checker.begin("high-water walk under traffic");
  std::unique_ptr<Bench> bench(start(checker, seed));
  unit::Random& random = bench->random_;
  constexpr int kSenders = 64;
  std::vector<Sender> senders(kSenders);
  for (int i = 0; i < kSenders; ++i) {
    senders[i].connection = Bench::connection(5 + 16 * i);
    senders[i].port = i % 2;
    bench->configure(senders[i].connection, true, senders[i].port, i % 4, 16 + (i * 7) % 48);
  }
  bench->drain(2000);

  auto load = [&](bool commands) {
    for (int p = 0; p < kPorts; ++p)
      if (bench->segments_[p].empty() && random.chance(70))
        bench->send(p, data_segment(senders[2 * random.below(kSenders / 2) + p], random));
    if (!bench->outstanding_.empty() && random.chance(commands ? 20 : 30)) {
      auto it = bench->outstanding_.begin();
      std::advance(it, random.below(static_cast<uint32_t>(bench->outstanding_.size())));
      bench->give_credit(it->first);
    }
    if (!commands) return;
    if (bench->commands_.empty() && !bench->command_busy_ && random.chance(10)) {
      Sender& sender = senders[random.below(kSenders)];
      int choice = random.below(100);
      if (choice < 40) bench->commands_.push_back({false, sender.connection, {}});
      else if (choice < 70) read_and_clear(*bench, sender.connection);
      else bench->configure(sender.connection, true, sender.port, random.below(4), 16 + random.below(48));
    }
    if (random.chance(2)) bench->sweep_pending_++;
  };

  // build H above O on most connections
  for (int i = 0; i < 4000; ++i) {
    load(false);
    bench->step();
  }
  bench->drain();
  int raised = 0;
  for (const Sender& sender : senders) {
    const ref::Connection& record = bench->model_.connection(sender.connection);
    raised += record.high_water > record.outstanding;
  }
  std::printf("  %d of %d connections with H above O before the walk\n", raised, kSenders);
  checker.truth("walk_work", bench->cycle_, raised >= kSenders / 2, "only %d connections with H above O", raised);

  // walk under load, counting the slots left free
  uint64_t granted = bench->granted_;
  bench->start_clear();
  uint64_t started = bench->cycle_;
  uint64_t free_slots = 0;
  uint64_t last_free = kNever;
  uint64_t ended = kNever;
  for (int i = 0; i < 20000 && ended == kNever; ++i) {
    load(true);
    bench->step();
    const Slot& slot = bench->slots_[(bench->cycle_ - 1) % kSlotHistory];
    if (bench->cycle_ - 1 >= started + kWalkStart && !slot.requested && !slot.bubble && free_slots < kRecords) {
      free_slots++;
      last_free = bench->cycle_ - 1;
    }
    if (bench->cycle_ - 1 > started && !bench->busy_seen_) ended = bench->cycle_ - 1;
  }
  checker.truth("walk_done", bench->cycle_, ended != kNever, "walk still busy at record %d", bench->walk_next_);
  checker.equal("walk_bound", bench->cycle_, ended, last_free + kWriteDelay,
                "first idle cycle against 3 cycles after the 1,024th free slot (%llu counted)",
                static_cast<unsigned long long>(free_slots));
  std::printf("  walk took %llu cycles beside %llu grants, %llu of them slots taken by other sources\n",
              static_cast<unsigned long long>(ended - started), static_cast<unsigned long long>(bench->granted_ - granted),
              static_cast<unsigned long long>(ended - started - free_slots));

  // stop the load and compare every record of the engine, H included
  bench->drain(4000);
  idle(*bench);
  int level = 0;
  std::set<int> every;
  for (int record = 0; record < kRecords; ++record) {
    every.insert(Bench::connection(record));
    const ref::Connection& model = bench->model_.connection(Bench::connection(record));
    level += model.high_water == model.outstanding;
  }
  std::printf("  %d of %d records with H = O in the model after the walk\n", level, kRecords);
  bench->compare_records(every);
  finish(*bench);
  checker.end();
}

// Bring a spread of records, the first and last among them, to H above O
std::vector<Sender> raise_marks(Bench& bench) {
  std::vector<Sender> senders;
  for (int slot : {0, 1, 2, 200, 515, 516, 517, 518, 900, 1021, 1022, 1023}) {
    Sender sender = open_connection(bench, slot, slot % 2, 32);
    sender.next = bench.model_.connection(sender.connection).expected;
    traffic(bench, sender, 6 + slot % 5, 0);
    for (int i = 0; i < 2; ++i) bench.give_credit(sender.connection);
    senders.push_back(sender);
  }
  bench.drain(2000);
  idle(bench);
  return senders;
}

// Records of the engine with H above O in the model
int marks_above(const Bench& bench) {
  int raised = 0;
  for (int record = 0; record < kRecords; ++record) {
    const ref::Connection& model = bench.model_.connection(Bench::connection(record));
    raised += model.high_water > model.outstanding;
  }
  return raised;
}

// Step through the rebuild, checking clear_busy in every cycle
int rebuild(Bench& bench, bool busy) {
  int cycles = 0;
  for (; cycles < 1200 && !bench.engine_->ready; ++cycles) {
    bench.step();
    bench.checker_.equal(busy ? "rebuild_clear_busy" : "reset_clear_busy", bench.cycle_,
                         bench.engine_->clear_busy, busy, "%d cycles into the rebuild", cycles);
  }
  bench.checker_.truth("ready_time", bench.cycle_, bench.engine_->ready, "engine not ready %d cycles after reset",
                       cycles);
  return cycles;
}

// Read every record of the engine and expect the rebuilt O = H = 0
void expect_rebuilt(Bench& bench) {
  int marked = 0;
  for (int record = 0; record < kRecords; ++record) {
    ref::Connection seen = read_back(bench, Bench::connection(record));
    marked += seen.outstanding || seen.high_water;
    bench.checker_.equal("reset_record_zero", bench.cycle_, seen.outstanding << 16 | seen.high_water, 0,
                         "O and H of record %d after the reset", record);
  }
  std::printf("  %d of %d records read back with O or H set after the reset\n", marked, kRecords);
}

// Run a whole clear on an idle engine and expect H = O on every record
void clear_and_compare(Bench& bench) {
  std::printf("  %d records with H above O before the new clear\n", marks_above(bench));
  bench.start_clear();
  bench.step();
  finish_walk(bench);
  int differ = 0;
  for (int record = 0; record < kRecords; ++record) {
    ref::Connection seen = read_back(bench, Bench::connection(record));
    differ += seen.high_water != seen.outstanding;
    bench.checker_.equal("walk_after_reset", bench.cycle_, seen.high_water, seen.outstanding,
                         "H of record %d after the clear that followed the reset", record);
  }
  std::printf("  %d records with H other than O after the new clear\n", differ);
}

// A core reset at every stage of the walk, from the cycle after the start to
// the last step still in stages A and B. The walk must stop with the reset,
// busy must fall at once, and every record comes back with O = H = 0.
void test_walk_reset(unit::Checker& checker, uint64_t seed) {
  checker.begin("core reset in the middle of the high-water walk");
  std::unique_ptr<Bench> bench(start(checker, seed));
  struct Case {
    int stepped;
    int extra;
  };
  const Case cases[] = {{0, 0}, {1, 0}, {517, 0}, {1023, 0}, {1024, 0}, {1024, 1}};
  for (const Case& item : cases) {
    raise_marks(*bench);
    int raised = marks_above(*bench);
    checker.truth("reset_marks_raised", bench->cycle_, raised >= 8, "only %d records with H above O", raised);
    walk_to(*bench, item.stepped);
    bench->run(item.extra);
    checker.truth("reset_walk_running", bench->cycle_, bench->engine_->clear_busy,
                  "busy already clear after %d steps and %d cycles", item.stepped, item.extra);
    std::printf("  reset after %d steps and %d cycles more, %d records with H above O before the walk\n",
                item.stepped, item.extra, raised);
    bench->core_reset(1 + item.stepped % 4);
    checker.equal("reset_clear_busy", bench->cycle_, bench->engine_->clear_busy, 0, "busy after the reset");
    rebuild(*bench, false);
    for (int i = 0; i < 64; ++i) {
      bench->step();
      checker.equal("reset_clear_busy", bench->cycle_, bench->engine_->clear_busy, 0,
                    "busy %d cycles after the rebuild with no clear written", i);
    }
    expect_rebuilt(*bench);

    // marks raised after the reset, then a clear that must finish and be right
    raise_marks(*bench);
    clear_and_compare(*bench);
  }
  finish(*bench);
  checker.end();
}

// A clear written while the records are rebuilt shows busy from the next
// cycle and starts its walk in the first ready cycle, or the one after a
// register command that waited through the rebuild.
void test_clear_in_rebuild(unit::Checker& checker, uint64_t seed) {
  checker.begin("high-water clear started during the rebuild after a reset");
  std::unique_ptr<Bench> bench(start(checker, seed));
  unit::Random& random = bench->random_;
  struct Case {
    int delay;
    bool command;
    bool traffic;
  };
  const Case cases[] = {{0, false, false}, {1, true, false},    {500, false, true},
                        {1022, true, true}, {1023, false, false}, {1023, true, false}};
  for (const Case& item : cases) {
    std::vector<Sender> senders = raise_marks(*bench);
    bench->core_reset(2);
    bench->run(item.delay);
    checker.truth("rebuild_started", bench->cycle_, !bench->engine_->ready, "engine ready %d cycles into the rebuild",
                  item.delay);
    bench->start_clear();
    bench->step();
    if (item.command) read_and_clear(*bench, senders.back().connection);
    int waited = rebuild(*bench, true);
    uint64_t ready = bench->cycle_;
    std::printf("  clear written %d cycles into the rebuild, ready %d cycles later%s\n", item.delay, waited,
                item.command ? ", behind a read-and-clear" : "");
    while (!bench->commands_.empty() || bench->command_busy_) bench->step();
    if (item.command)
      checker.equal("rebuild_read_clear", bench->cycle_, bench->done_record_.high_water, 0,
                    "H read by the read-and-clear that waited through the rebuild");

    // traffic on the reopened connections beside the walk
    if (item.traffic) {
      bench->run(2);
      for (Sender& sender : senders) {
        sender = Sender{sender.connection, sender.port};
        bench->configure(sender.connection, true, sender.port, 0, 32);
      }
      for (int i = 0; i < 600; ++i) {
        Sender& sender = senders[random.below(static_cast<uint32_t>(senders.size()))];
        if (bench->segments_[sender.port].empty() && random.chance(70))
          bench->send(sender.port, data_segment(sender, random));
        if (!bench->outstanding_.empty() && random.chance(25)) bench->give_credit(bench->outstanding_.begin()->first);
        bench->step();
      }
    }
    finish_walk(*bench);
    checker.equal("rebuild_walk_start", bench->cycle_, bench->step_cycle_[0], ready + item.command,
                  "cycle of the first step against the first ready cycle %llu",
                  static_cast<unsigned long long>(ready));
    if (!item.traffic) expect_rebuilt(*bench);
    else bench->settle();
  }
  finish(*bench);
  checker.end();
}

}  // namespace

int main(int argc, char** argv) {
  unit::Checker checker(argc, argv);
  uint64_t seed = checker.seed();
  test_window_changes(checker, seed);
  test_wrap(checker, seed);
  test_sync_recovery(checker, seed);
  test_spacing(checker, seed);
  test_credit_ports(checker, seed);
  test_abort_scan(checker, seed);
  test_refusals(checker, seed);
  test_round_robin(checker, seed);
  test_clear_spacing(checker, seed);
  test_write_walk(checker, seed);
  test_walk_traffic(checker, seed);
  test_walk_reset(checker, seed);
  test_clear_in_rebuild(checker, seed);
  test_random(checker, seed, checker.cycles(100000, 1000000), false);
  test_random(checker, seed + 1, checker.cycles(50000, 500000), true);
  return checker.finish();
}
