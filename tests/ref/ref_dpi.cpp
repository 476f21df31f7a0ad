// Reference model calls for the top-level testbench

#include <cstdint>
#include <cstdio>
#include <deque>
#include <string>

#include "ref_model.h"

using namespace ref;

namespace {

Model model;
std::string last_error;
Segment pending_segment[kPorts];
bool pending_valid[kPorts] = {};
std::deque<int> verdicts[kBanks];
std::deque<int> owners[kBanks];
bool refused_expected = false;
uint16_t last_popped[kConnections] = {};

int fail(const std::string& text) {
  last_error = text;
  return 1;
}

std::string entry_text(const Entry& entry) {
  char text[120];
  std::snprintf(text, sizeof text, "{handle 0x%08x conn %u len %u first %d last %d status %u ring %d}",
                entry.handle, entry.connection, entry.length, entry.first, entry.last,
                entry.status, entry.ring);
  return text;
}

}  // namespace

extern "C" {

const char* ref_error() { return last_error.c_str(); }

void ref_reset() {
  model.core_reset();
  for (auto& valid : pending_valid) valid = false;
  for (auto& queue : verdicts) queue.clear();
  for (auto& queue : owners) queue.clear();
  for (auto& limit : last_popped) limit = 0;
}

// segment taken by an engine
int ref_segment_enter(int port, int sync, int connection, int message, int index, int sequence,
                      int length, int first, int last) {
  if (pending_valid[port]) return fail("second segment request before the response");
  Segment& segment = pending_segment[port];
  segment.sync = sync;
  segment.connection = static_cast<uint16_t>(connection);
  segment.message = static_cast<uint16_t>(message);
  segment.index = static_cast<uint16_t>(index);
  segment.sequence = static_cast<uint16_t>(sequence);
  segment.length = static_cast<uint16_t>(length);
  segment.first = first;
  segment.last = last;
  pending_valid[port] = true;
  return 0;
}

// response of an engine, decided against the record as it is now
int ref_segment_response(int port, int code, int completion_valid, int ring, int abort_previous,
                         int has_entry, int handle, int connection, int length, int first,
                         int last, int status, int* kind_out) {
  if (!pending_valid[port]) return fail("response without a segment request");
  pending_valid[port] = false;
  const Segment& segment = pending_segment[port];
  Decision decision = model.decide(port, segment);
  *kind_out = static_cast<int>(decision.kind);
  char text[400];

  // response code
  bool accept = decision.kind == Kind::kAccept;
  bool code_good = accept ? (code == kGrant || code == kRetry) : code == kDrop;
  if (!code_good) {
    std::snprintf(text, sizeof text,
                  "connection %u sequence %u (%s): response code %d, model says %s; record %s",
                  segment.connection, segment.sequence, segment.sync ? "sync" : "data", code,
                  kind_name(decision.kind), describe(decision.before).c_str());
    return fail(text);
  }
  if (code == kGrant && !model.grant(static_cast<uint32_t>(handle), segment.connection))
    return fail(model.error());

  std::vector<Entry> expected =
      model.commit(decision, segment, code == kGrant, static_cast<uint32_t>(handle));

  // entries the descriptor will produce
  std::vector<Entry> seen;
  if (completion_valid) {
    if (abort_previous) {
      Entry aborted;
      aborted.connection = static_cast<uint16_t>(connection);
      aborted.status = kMessageAborted;
      aborted.ring = ring;
      seen.push_back(aborted);
    }
    if (has_entry) {
      Entry entry;
      entry.handle = static_cast<uint32_t>(handle);
      entry.connection = static_cast<uint16_t>(connection);
      entry.length = static_cast<uint16_t>(length);
      entry.first = first;
      entry.last = last;
      entry.status = static_cast<uint8_t>(status);
      entry.ring = ring;
      seen.push_back(entry);
    }
  }

  bool same = expected.size() == seen.size();
  for (size_t i = 0; same && i < seen.size(); ++i) {
    const Entry& a = expected[i];
    const Entry& b = seen[i];
    same = a.connection == b.connection && a.status == b.status && a.ring == b.ring &&
           a.handle == b.handle;
    if (a.status == kOk)
      same = same && a.length == b.length && a.first == b.first && a.last == b.last;
  }
  if (!same) {
    std::string expected_text;
    std::string seen_text;
    for (const Entry& entry : expected) expected_text += entry_text(entry);
    for (const Entry& entry : seen) seen_text += entry_text(entry);
    std::snprintf(text, sizeof text,
                  "connection %u sequence %u (%s): completion entries %s, model expects %s",
                  segment.connection, segment.sequence, kind_name(decision.kind),
                  seen_text.empty() ? "none" : seen_text.c_str(),
                  expected_text.empty() ? "none" : expected_text.c_str());
    return fail(text);
  }
  return 0;
}

int ref_offer(int bank, int handle) {
  return model.offer(bank, static_cast<uint32_t>(handle)) ? 0 : fail(model.error());
}

int ref_claim(int bank, int index, int connection) {
  return model.claim(bank, index, connection) ? 0 : fail(model.error());
}

// return taken by a bank; the verdict is queued for the bank's event
int ref_bank_return(int bank, int handle) {
  if ((handle & 0x7FFF) % kBanks != bank) return fail("return handed to the wrong bank");
  if (handle & 0x8000) return fail("malformed handle reached a bank");
  int owner = -1;
  Verdict verdict = model.apply_return(static_cast<uint32_t>(handle), &owner);
  verdicts[bank].push_back(verdict);
  if (verdict == kAccepted) owners[bank].push_back(owner);
  return static_cast<int>(verdict);
}

int ref_bank_event(int bank, int verdict) {
  static const char* const names[] = {"accepted", "not granted", "stale", "malformed"};
  if (verdicts[bank].empty()) return fail("bank event without a return");
  int expected = verdicts[bank].front();
  verdicts[bank].pop_front();
  if (expected != verdict) {
    char text[120];
    std::snprintf(text, sizeof text, "bank %d verdict %s, model predicts %s", bank,
                  names[verdict], names[expected]);
    return fail(text);
  }
  return 0;
}

int ref_bank_credit(int bank, int connection) {
  if (owners[bank].empty()) return fail("credit return from a bank without an accepted return");
  int owner = owners[bank].front();
  owners[bank].pop_front();
  if (owner != connection) {
    char text[120];
    std::snprintf(text, sizeof text, "bank %d credit for connection %d, owner was %d", bank,
                  connection, owner);
    return fail(text);
  }
  return 0;
}

int ref_append(int bank, long long cycle) {
  return model.append(bank, static_cast<uint64_t>(cycle)) ? 0 : fail(model.error());
}

int ref_credit_return(int connection) {
  return model.credit_return(connection) ? 0 : fail(model.error());
}

// credit update popped by a port transmitter
int ref_credit_pop(int port, int connection, int limit) {
  const Connection& record = model.connection(connection);
  uint16_t value = static_cast<uint16_t>(limit);
  char text[200];
  (void)port;
  if (static_cast<uint16_t>(record.limit - value) >= 32768) {
    std::snprintf(text, sizeof text, "credit update of connection %d sends limit %u ahead of %u",
                  connection, value, record.limit);
    return fail(text);
  }
  if (static_cast<uint16_t>(value - last_popped[connection]) >= 32768) {
    std::snprintf(text, sizeof text,
                  "credit update of connection %d moves the limit back from %u to %u", connection,
                  last_popped[connection], value);
    return fail(text);
  }
  last_popped[connection] = value;
  model.credit_pop(connection);
  return 0;
}

int ref_config_write(int connection, int enable, int port, int consumer, int window) {
  Config config;
  config.enable = enable;
  config.port = port;
  config.consumer = consumer;
  config.window = static_cast<uint16_t>(window);
  refused_expected = !model.config_write(connection, config);
  return refused_expected;
}

int ref_config_done(int refused) {
  if (refused != static_cast<int>(refused_expected)) {
    char text[80];
    std::snprintf(text, sizeof text, "configuration write refused %d, model says %d", refused,
                  refused_expected);
    return fail(text);
  }
  return 0;
}

int ref_port_abort(int port, int connection) {
  return model.port_abort(connection, port) ? 0 : fail(model.error());
}

// high-water marks, called at each command's place in its engine's arbiter order
int ref_high_water(int connection) { return model.connection(connection).high_water; }
int ref_read_and_clear(int connection) { return model.read_and_clear(connection); }
void ref_clear_high_water(int connection) { model.clear_high_water(connection); }
void ref_clear_high_water_all() { model.clear_high_water_all(); }

int ref_record_port(int connection) { return model.connection(connection).port; }
int ref_open(int connection) { return model.connection(connection).open; }

void ref_count(int counter, int amount) { model.count(counter, static_cast<uint64_t>(amount)); }
long long ref_counter(int counter) { return static_cast<long long>(model.counter(counter)); }
const char* ref_counter_name(int counter) { return counter_name(counter); }
int ref_free_total() { return static_cast<int>(model.free_total()); }
int ref_window_sum() { return static_cast<int>(model.window_sum()); }

void ref_connection(int connection, int* enable, int* port, int* consumer, int* window,
                    int* outstanding, int* expected, int* limit, int* open) {
  const Connection& record = model.connection(connection);
  *enable = record.enable;
  *port = record.port;
  *consumer = record.consumer;
  *window = record.window;
  *outstanding = record.outstanding;
  *expected = record.expected;
  *limit = record.limit;
  *open = record.open;
}

}  // extern "C"
