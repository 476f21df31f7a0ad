// Reference model unit tests

#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "ref_model.h"

using namespace ref;

namespace {

struct Context {
  const char* name;
  bool wrong;
  bool verbose;
  int failures = 0;
};

#define EXPECT(condition)                                                              \
  do {                                                                                 \
    if (!(condition)) {                                                                \
      context.failures++;                                                              \
      if (context.verbose)                                                             \
        std::printf("    %s: line %d: %s\n", context.name, __LINE__, #condition);      \
    }                                                                                  \
  } while (0)

// Set up a connection and take its first credit update
void open_connection(Model& model, int index, int port, uint16_t window, int consumer = 0) {
  Config config;
  config.enable = true;
  config.port = port;
  config.consumer = consumer;
  config.window = window;
  model.config_write(index, config);
  model.credit_pop(index);
}

Segment data(int connection, uint16_t sequence, bool first = true, bool last = true,
             uint16_t message = 1, uint16_t index = 0, uint16_t length = 30) {
  Segment segment;
  segment.connection = static_cast<uint16_t>(connection);
  segment.sequence = sequence;
  segment.first = first;
  segment.last = last;
  segment.message = message;
  segment.index = index;
  segment.length = length;
  return segment;
}

Segment sync(int connection, uint16_t last_sent) {
  Segment segment;
  segment.sync = true;
  segment.connection = static_cast<uint16_t>(connection);
  segment.sequence = last_sent;
  return segment;
}

// Offer, grant and claim the next free buffer for a connection
uint32_t grant_next(Model& model, int connection, uint16_t generation_step = 1) {
  for (int id = 0; id < kBuffers; ++id) {
    const Buffer& buffer = model.buffer(id);
    if (buffer.state != kFree) continue;
    uint32_t handle = (static_cast<uint32_t>(buffer.generation + generation_step) << 16) | id;
    if (!model.offer(id % kBanks, handle)) continue;
    model.grant(handle, connection);
    model.claim(id % kBanks, id / kBanks, connection);
    return handle;
  }
  return 0;
}

// Pass one data segment through decide and commit with a granted buffer
std::vector<Entry> deliver(Model& model, int port, const Segment& segment, Decision* out) {
  Decision decision = model.decide(port, segment);
  if (out) *out = decision;
  uint32_t handle = 0;
  if (decision.kind == Kind::kAccept) handle = grant_next(model, segment.connection);
  return model.commit(decision, segment, true, handle);
}

bool has_abort(const std::vector<Entry>& entries) {
  for (const Entry& entry : entries)
    if (entry.status == kMessageAborted && entry.handle == 0) return true;
  return false;
}

// tests

void test_in_window(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 5, 0, 16);
  EXPECT(model.connection(5).limit == 16);

  Decision decision;
  deliver(model, 0, data(5, 0), &decision);
  EXPECT(decision.kind == Kind::kAccept && !decision.gap);
  deliver(model, 0, data(5, context.wrong ? 16 : 15), &decision);
  EXPECT(decision.kind == Kind::kAccept && decision.gap);
  EXPECT(model.connection(5).expected == 16);
  EXPECT(model.connection(5).outstanding == 2);
  EXPECT(model.counter(kSegGranted) == 2);
}

void test_gap(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 9, 1, 16);

  Decision decision;
  deliver(model, 1, data(9, 0, true, false, 4, 0), &decision);
  EXPECT(model.connection(9).open);

  uint16_t sequence = context.wrong ? 1 : 3;
  std::vector<Entry> entries = deliver(model, 1, data(9, sequence, true, true, 5, 0), &decision);
  EXPECT(decision.gap);
  EXPECT(has_abort(entries));
  EXPECT(entries.size() == 2 && entries[1].status == kOk);
  EXPECT(model.connection(9).expected == 4);
  EXPECT(model.connection(9).limit == 4 - 2 + 16);
  EXPECT(model.counter(kGaps) == 1);
  EXPECT(model.counter(kMessagesAborted) == 1);
}

void test_late_across_wrap(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 2, 0, 16);

  // move E to 65,528 with syncs of a whole lost window
  uint16_t last = 15;
  for (int step = 0; step < 4095; ++step) {
    Decision decision;
    deliver(model, 0, sync(2, last), &decision);
    last = static_cast<uint16_t>(last + 16);
  }
  EXPECT(model.connection(2).expected == 65520);

  Decision decision;
  deliver(model, 0, data(2, 65533), &decision);
  EXPECT(decision.kind == Kind::kAccept && decision.gap);
  EXPECT(model.connection(2).expected == 65534);

  // behind E before the wrap
  Connection before = model.connection(2);
  deliver(model, 0, data(2, 65531), &decision);
  EXPECT(decision.kind == Kind::kLate);
  EXPECT(model.connection(2) == before);

  // in window across the wrap
  deliver(model, 0, data(2, 2), &decision);
  EXPECT(decision.kind == Kind::kAccept);
  EXPECT(model.connection(2).expected == 3);

  // behind E after the wrap
  before = model.connection(2);
  deliver(model, 0, data(2, context.wrong ? 3 : 65535), &decision);
  EXPECT(decision.kind == Kind::kLate);
  EXPECT(model.connection(2) == before);
  EXPECT(model.counter(kSegLate) == 2);
}

void test_overrun(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 7, 0, 8);
  Connection before = model.connection(7);

  Decision decision;
  deliver(model, 0, data(7, context.wrong ? 7 : 8), &decision);
  EXPECT(decision.kind == Kind::kOverrun);
  deliver(model, 0, data(7, 8 + 1000), &decision);
  EXPECT(decision.kind == Kind::kOverrun);
  EXPECT(model.connection(7) == before);
  EXPECT(model.counter(kSegOverrun) == 2);
}

void test_disabled(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 11, 0, 16);
  Decision decision;
  deliver(model, 0, data(11, 0, true, false, 3, 0), &decision);

  Config config;
  config.enable = context.wrong;
  config.window = 16;
  EXPECT(model.config_write(11, config));

  std::vector<Entry> entries = deliver(model, 0, data(11, 1, false, false, 3, 1), &decision);
  EXPECT(decision.kind == Kind::kDisabled);
  EXPECT(has_abort(entries) && entries.size() == 1);
  EXPECT(!model.connection(11).open);
  EXPECT(model.connection(11).expected == 2);
  EXPECT(model.connection(11).limit == 2 - 1 + 16);
  EXPECT(model.counter(kSegDisabled) == 1);
}

void test_disabled_abort(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 17, 1, 4);
  Decision decision;
  deliver(model, 1, data(17, 0, true, context.wrong, 6, 0), &decision);

  Config config;
  config.port = 1;
  EXPECT(model.config_write(17, config));

  // the drop aborts the open message
  std::vector<Entry> entries = deliver(model, 1, data(17, 1, false, true, 6, 1), &decision);
  EXPECT(decision.kind == Kind::kDisabled && decision.abort_open);
  EXPECT(entries.size() == 1 && has_abort(entries));
  EXPECT(entries.size() == 1 && entries[0].length == 0 && !entries[0].first);
  EXPECT(!model.connection(17).open);
  EXPECT(model.counter(kMessagesAborted) == 1);

  // a second drop has nothing left to abort
  entries = deliver(model, 1, data(17, 2, true, false, 7, 0), &decision);
  EXPECT(decision.kind == Kind::kDisabled && entries.empty());

  // the next message after enabling starts clean
  config.enable = true;
  config.window = 4;
  EXPECT(model.config_write(17, config));
  entries = deliver(model, 1, data(17, 3, true, false, 8, 0), &decision);
  EXPECT(decision.kind == Kind::kAccept && !has_abort(entries));
  EXPECT(model.counter(kSegDisabled) == 2);
  EXPECT(model.counter(kMessagesAborted) == 1);
}

void test_orphan(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 13, 0, 16);
  Decision decision;
  deliver(model, 0, data(13, 0, true, false, 7, 0), &decision);

  uint16_t index = context.wrong ? 1 : 5;
  std::vector<Entry> entries = deliver(model, 0, data(13, 1, false, false, 7, index), &decision);
  EXPECT(decision.kind == Kind::kOrphan);
  EXPECT(has_abort(entries) && entries.size() == 1);
  EXPECT(model.connection(13).expected == 2);
  EXPECT(!model.connection(13).open);

  // later segment with nothing open
  deliver(model, 0, data(13, 2, false, true, 7, 2), &decision);
  EXPECT(decision.kind == Kind::kOrphan);
  EXPECT(model.counter(kSegOrphan) == 2);
}

void test_window_cut_raise(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 20, 0, 16);
  Decision decision;
  for (uint16_t sequence = 0; sequence < 8; ++sequence)
    deliver(model, 0, data(20, sequence), &decision);
  EXPECT(model.window_sum() == 16);

  // cut counts at its old size
  Config config;
  config.enable = true;
  config.window = 8;
  EXPECT(model.config_write(20, config));
  EXPECT(model.connection(20).limit == 16);
  EXPECT(model.window_sum() == 16);

  // returns are absorbed until E - O + W passes L
  int returns = context.wrong ? 7 : 8;
  for (int step = 0; step < returns; ++step) model.credit_return(20);
  EXPECT(model.connection(20).limit == 16);
  EXPECT(model.window_sum() == 8);

  // raise
  config.window = 24;
  EXPECT(model.config_write(20, config));
  EXPECT(model.connection(20).limit == 8 + 24);
  EXPECT(model.window_sum() == 24);
  EXPECT(model.connection(20).pending);
}

void test_sync(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 30, 0, 16);

  // fully lost window
  Decision decision;
  deliver(model, 0, sync(30, context.wrong ? 16 : 15), &decision);
  EXPECT(decision.kind == Kind::kSyncWindow);
  EXPECT(model.connection(30).expected == 16);
  EXPECT(model.connection(30).limit == 32);
  EXPECT(model.connection(30).pending);

  // lost last segment of an open message
  model.credit_pop(30);
  deliver(model, 0, data(30, 16, true, false, 2, 0), &decision);
  std::vector<Entry> entries = model.commit(model.decide(0, sync(30, 17)), sync(30, 17), true, 0);
  EXPECT(has_abort(entries));
  EXPECT(model.connection(30).expected == 18);
  EXPECT(model.connection(30).outstanding == 1);

  // current sync asks for the limit again
  model.credit_pop(30);
  deliver(model, 0, sync(30, 17), &decision);
  EXPECT(decision.kind == Kind::kSyncCurrent);
  EXPECT(model.connection(30).pending);
  EXPECT(model.counter(kSyncReceived) == 3);
  EXPECT(model.counter(kGaps) == 2);
}

void test_stale_after_reset(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 1, 0, 4);
  uint32_t old_handle = grant_next(model, 1);
  EXPECT(old_handle == ((2u << 16) | 0));

  // handles from before a core reset never return
  model.core_reset();
  EXPECT(model.predict_return(old_handle) == kNotGranted);
  open_connection(model, 1, 0, 4);
  uint32_t new_handle = grant_next(model, 1);
  EXPECT((new_handle & 0x7FFF) == (old_handle & 0x7FFF));
  EXPECT(model.predict_return(context.wrong ? new_handle : old_handle) == kStale);
  EXPECT(model.apply_return(new_handle, nullptr) == kAccepted);
}

void test_duplicate(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 3, 0, 4);
  uint32_t handle = grant_next(model, 3);

  int owner = -1;
  if (!context.wrong) EXPECT(model.apply_return(handle, &owner) == kAccepted);
  EXPECT(owner == 3);
  EXPECT(model.apply_return(handle, nullptr) == kNotGranted);
  EXPECT(model.counter(kReturnAccepted) == 1 && model.counter(kReturnNotGranted) == 1);
}

void test_window_sum_refusal(Context& context) {
  Model model;
  model.core_reset();
  uint16_t window = 4096;
  for (int index = 0; index < 7; ++index)
    open_connection(model, index, 0, context.wrong && index == 0 ? window - 1 : window);
  EXPECT(model.window_sum() == kWindowSumLimit);

  Config config;
  config.enable = true;
  config.window = 1;
  EXPECT(!model.config_write(100, config));
  EXPECT(model.counter(kWindowRefused) == 1);
  EXPECT(model.connection(100).limit == 0);

  // a cut is always taken
  config.window = 100;
  EXPECT(model.config_write(0, config));
}

void test_malformed(Context& context) {
  Model model;
  model.core_reset();
  uint32_t handle = (5u << 16) | (context.wrong ? 0u : 0x8000u) | 12;
  EXPECT(model.predict_return(handle) == kMalformed);
}

void test_free_order(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 4, 0, 16);
  uint32_t first = grant_next(model, 4);
  uint32_t second = grant_next(model, 4);
  EXPECT((first & 0x7FFF) == 0 && (second & 0x7FFF) == 1);

  // returned buffers go behind every free buffer
  model.apply_return(second, nullptr);
  model.append(1, 10);
  model.apply_return(first, nullptr);
  model.append(0, 11);
  uint32_t handle = context.wrong ? ((3u << 16) | 1) : ((2u << 16) | 2);
  EXPECT(model.offer(static_cast<int>(handle & 7), handle));
  EXPECT(!model.offer(0, (3u << 16) | 0));
}

void test_granted_twice(Context& context) {
  Model model;
  model.core_reset();
  uint32_t handle = (2u << 16) | 0;
  EXPECT(model.offer(0, handle));
  EXPECT(model.grant(handle, 1));
  uint32_t second = context.wrong ? ((2u << 16) | 1) : handle;
  if (context.wrong) model.offer(1, second);
  EXPECT(!model.grant(second, 2));
}

void test_credit_return(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 40, 1, 2);
  Decision decision;
  deliver(model, 1, data(40, 0), &decision);
  deliver(model, 1, data(40, 1), &decision);
  EXPECT(model.connection(40).limit == 2);

  model.credit_pop(40);
  EXPECT(model.credit_return(40));
  EXPECT(model.connection(40).limit == 3 && model.connection(40).pending);
  if (!context.wrong) EXPECT(model.credit_return(40));
  EXPECT(model.connection(40).outstanding == 0);
  EXPECT(!model.credit_return(40));
}

void test_wrong_port(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 50, 1, 8);
  Decision decision;
  deliver(model, context.wrong ? 1 : 0, data(50, 0), &decision);
  EXPECT(decision.kind == Kind::kWrongPort);
  EXPECT(model.connection(50).expected == 0);
}

void test_port_abort(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 60, 1, 8);
  open_connection(model, 61, 0, 8);
  Decision decision;
  deliver(model, 1, data(60, 0, true, false), &decision);
  deliver(model, 0, data(61, 0, true, false), &decision);

  EXPECT(model.port_abort(60, 1));
  EXPECT(!model.connection(60).open);
  EXPECT(model.port_abort(61, context.wrong ? 0 : 1) == false);
  EXPECT(model.counter(kPortAborts) == 1);
}

void test_counters_reset(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 70, 0, 8);
  Decision decision;
  deliver(model, 0, data(70, 5), &decision);
  EXPECT(model.counter(kGaps) == 1);
  if (!context.wrong) model.core_reset();
  EXPECT(model.counter(kGaps) == 0);
  EXPECT(model.counter(kSegGranted) == 0);
}

void test_power_up_generation(Context& context) {
  Model model;
  model.core_reset();

  // the first offer after power-up may carry any generation
  uint32_t first = (0x2345u << 16) | 0u;
  EXPECT(model.offer(0, first));

  // once seen, the rebuild advances it by one and the pop by one more
  model.core_reset();
  uint32_t right = (0x2347u << 16) | 0u;
  uint32_t jumped = (0x2349u << 16) | 0u;
  EXPECT(!model.offer(0, context.wrong ? right : jumped));
  EXPECT(model.offer(0, right));
}

// Raise O to a peak with grants, then bring it down with returns
void fill(Model& model, int connection, int grants, int returns, uint16_t* sequence) {
  for (int step = 0; step < grants; ++step)
    deliver(model, 0, data(connection, (*sequence)++), nullptr);
  for (int step = 0; step < returns; ++step) model.credit_return(connection);
}

void test_high_water_grant(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 80, 0, 16);
  uint16_t sequence = 0;

  // grants from O = H raise H, returns leave it
  fill(model, 80, context.wrong ? 4 : 5, 2, &sequence);
  EXPECT(model.connection(80).outstanding == 3);
  EXPECT(model.connection(80).high_water == 5);

  // grants below H leave it until O passes it
  fill(model, 80, 2, 0, &sequence);
  EXPECT(model.connection(80).high_water == 5);
  fill(model, 80, 1, 0, &sequence);
  EXPECT(model.connection(80).outstanding == 6 && model.connection(80).high_water == 6);

  // a retry, a drop, a configuration write, a pop and the sweep leave it
  model.credit_return(80);
  Decision decision = model.decide(0, data(80, sequence));
  model.commit(decision, data(80, sequence), false, 0);
  deliver(model, 0, data(80, static_cast<uint16_t>(sequence + 100)), &decision);
  EXPECT(decision.kind == Kind::kOverrun);
  Config config;
  config.enable = true;
  config.window = 20;
  EXPECT(model.config_write(80, config));
  model.credit_pop(80);
  model.sweep_all();
  EXPECT(model.connection(80).outstanding == 5 && model.connection(80).high_water == 6);
  EXPECT(model.connection(80).window == 20);
}

void test_read_and_clear(Context& context) {
  // from O = 5 and H = 7, grant then read-and-clear
  Model model;
  model.core_reset();
  open_connection(model, 81, 0, 16);
  uint16_t sequence = 0;
  fill(model, 81, 7, 2, &sequence);
  uint32_t sum = model.window_sum();
  fill(model, 81, 1, 0, &sequence);
  EXPECT(model.read_and_clear(81) == 7);
  EXPECT(model.connection(81).outstanding == 6 && model.connection(81).high_water == 6);
  EXPECT(model.window_sum() == sum);

  // read-and-clear then grant
  Model other;
  other.core_reset();
  open_connection(other, 81, 0, 16);
  sequence = 0;
  fill(other, 81, 7, 2, &sequence);
  EXPECT(other.read_and_clear(81) == 7);
  fill(other, 81, 1, 0, &sequence);
  EXPECT(other.connection(81).outstanding == 6 && other.connection(81).high_water == 6);

  // from O = H = 5, grant then read-and-clear, then read-and-clear then grant
  Model level;
  level.core_reset();
  open_connection(level, 82, 0, 16);
  sequence = 0;
  fill(level, 82, 5, 0, &sequence);
  fill(level, 82, 1, 0, &sequence);
  EXPECT(level.read_and_clear(82) == 6);
  EXPECT(level.connection(82).high_water == 6);
  fill(level, 82, 0, 1, &sequence);
  EXPECT(level.read_and_clear(82) == 6);
  uint16_t read = 0;
  if (context.wrong) read = level.read_and_clear(82);
  fill(level, 82, 1, 0, &sequence);
  if (!context.wrong) read = level.read_and_clear(82);
  EXPECT(read == 6);
  EXPECT(level.connection(82).high_water == 6);

  // a return before the command reads H unchanged and leaves H = O
  fill(level, 82, 0, 2, &sequence);
  EXPECT(level.read_and_clear(82) == 6);
  EXPECT(level.connection(82).outstanding == 4 && level.connection(82).high_water == 4);

  // a return after it leaves H at the old O
  fill(level, 82, 0, 1, &sequence);
  EXPECT(level.connection(82).outstanding == 3 && level.connection(82).high_water == 4);
  EXPECT(level.read_and_clear(82) == 4);
  EXPECT(level.read_and_clear(82) == 3);
}

void test_clear_high_water(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 83, 0, 16);
  open_connection(model, 4095, 1, 16);
  uint16_t sequence = 0;
  fill(model, 83, 6, 4, &sequence);
  for (uint16_t step = 0; step < 3; ++step) deliver(model, 1, data(4095, step), nullptr);
  model.credit_return(4095);

  // one step touches its own record only
  Connection untouched = model.connection(4095);
  model.clear_high_water(83);
  EXPECT(model.connection(83).high_water == 2);
  EXPECT(model.connection(4095) == untouched);

  // the walk clears every record and changes nothing else
  fill(model, 83, 3, 0, &sequence);
  Connection expected = model.connection(83);
  expected.high_water = expected.outstanding;
  uint32_t sum = model.window_sum();
  if (!context.wrong) model.clear_high_water_all();
  EXPECT(model.connection(83) == expected);
  EXPECT(model.connection(4095).high_water == 2);
  EXPECT(model.window_sum() == sum);
}

void test_high_water_reset(Context& context) {
  Model model;
  model.core_reset();
  open_connection(model, 84, 0, 16);
  uint16_t sequence = 0;
  fill(model, 84, 4, 1, &sequence);
  if (!context.wrong) model.core_reset();
  EXPECT(model.connection(84).high_water == 0 && model.connection(84).outstanding == 0);
  EXPECT(model.read_and_clear(84) == 0);
}

void test_high_water_compare(Context& context) {
  Connection left;
  Connection right;
  left.outstanding = right.outstanding = 3;
  left.high_water = 4;
  right.high_water = context.wrong ? 4 : 5;
  EXPECT(!(left == right));
  EXPECT(describe(left).find(" H=4") != std::string::npos);
  EXPECT(describe(right).find(" H=5") != std::string::npos);
}

// reaches the record write that the public calls guard
struct Probe : Model {
  using Model::set_record;
};

void test_high_water_below(Context& context) {
  Probe model;
  model.core_reset();
  Connection record;
  record.outstanding = 3;
  record.high_water = context.wrong ? 3 : 2;
  EXPECT(!model.set_record(85, record));
  EXPECT(model.error().find("below") != std::string::npos);
  EXPECT(model.connection(85).outstanding == 0);
  record.high_water = 3;
  EXPECT(model.set_record(85, record));
  EXPECT(model.connection(85) == record);
}

struct Test {
  const char* name;
  std::function<void(Context&)> body;
};

const std::vector<Test> kTests = {
    {"in_window", test_in_window},
    {"gap", test_gap},
    {"late_across_wrap", test_late_across_wrap},
    {"overrun", test_overrun},
    {"disabled", test_disabled},
    {"disabled_abort", test_disabled_abort},
    {"orphan", test_orphan},
    {"window_cut_raise", test_window_cut_raise},
    {"sync", test_sync},
    {"stale_after_reset", test_stale_after_reset},
    {"duplicate", test_duplicate},
    {"window_sum_refusal", test_window_sum_refusal},
    {"malformed", test_malformed},
    {"free_order", test_free_order},
    {"granted_twice", test_granted_twice},
    {"credit_return", test_credit_return},
    {"wrong_port", test_wrong_port},
    {"port_abort", test_port_abort},
    {"counters_reset", test_counters_reset},
    {"power_up_generation", test_power_up_generation},
    {"high_water_grant", test_high_water_grant},
    {"read_and_clear", test_read_and_clear},
    {"clear_high_water", test_clear_high_water},
    {"high_water_reset", test_high_water_reset},
    {"high_water_compare", test_high_water_compare},
    {"high_water_below", test_high_water_below},
};

}  // namespace

int main(int argc, char** argv) {
  // --negative feeds every test its wrong input, and each must then fail
  bool negative = argc > 1 && std::strcmp(argv[1], "--negative") == 0;

  int passed = 0;
  int failed = 0;
  for (const Test& test : kTests) {
    Context context{test.name, negative, !negative};
    test.body(context);
    bool good = negative ? context.failures > 0 : context.failures == 0;
    std::printf("%-20s %s\n", test.name,
                negative ? (good ? "caught" : "MISSED") : (good ? "pass" : "FAIL"));
    (good ? passed : failed)++;
  }

  if (negative)
    std::printf("%d caught, %d missed\n", passed, failed);
  else
    std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
