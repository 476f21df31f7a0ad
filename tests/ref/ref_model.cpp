// Accounting and credit reference model

#include "ref_model.h"

#include <cstdio>

namespace ref {

namespace {

const char* const kCounterNames[kCounterCount] = {
    "RETURN_MALFORMED", "RETURN_NOT_GRANTED", "RETURN_STALE",     "RETURN_ACCEPTED",
    "SEG_LATE",         "SEG_OVERRUN",        "SEG_DISABLED",     "SEG_WRONG_PORT",
    "SEG_ORPHAN",       "SEG_RETRY",          "SEG_GRANTED",      "SYNC_RECEIVED",
    "GAPS",             "MESSAGES_ABORTED",   "PORT_ABORTS",      "WINDOW_REFUSED",
    "FRAME_LOST",       "COMPLETIONS",        "CREDIT_UPDATES"};

uint16_t wrap(uint32_t value) { return static_cast<uint16_t>(value & 0xFFFF); }

}  // namespace

const char* counter_name(int counter) { return kCounterNames[counter]; }

const char* kind_name(Kind kind) {
  switch (kind) {
    case Kind::kWrongPort: return "wrong port";
    case Kind::kLate: return "late";
    case Kind::kOverrun: return "overrun";
    case Kind::kSyncCurrent: return "sync current";
    case Kind::kSyncWindow: return "sync in window";
    case Kind::kDisabled: return "disabled";
    case Kind::kOrphan: return "orphan";
    case Kind::kAccept: return "accept";
  }
  return "?";
}

uint32_t Connection::committed() const { return wrap(limit - expected) + outstanding; }

bool Connection::operator==(const Connection& other) const {
  return enable == other.enable && port == other.port && consumer == other.consumer &&
         window == other.window && outstanding == other.outstanding &&
         expected == other.expected && limit == other.limit && open == other.open &&
         message == other.message && next_index == other.next_index &&
         pending == other.pending && high_water == other.high_water;
}

std::string describe(const Connection& record) {
  char text[200];
  std::snprintf(text, sizeof text,
                "enable=%d port=%d consumer=%d W=%u O=%u E=%u L=%u open=%d message=%u "
                "next=%u pending=%d H=%u",
                record.enable, record.port, record.consumer, record.window, record.outstanding,
                record.expected, record.limit, record.open, record.message, record.next_index,
                record.pending, record.high_water);
  return text;
}

Model::Model() : connections_(kConnections), buffers_(kBuffers) {}

bool Model::fail(const std::string& text) {
  error_ = text;
  return false;
}

void Model::apply_limit(Connection& record) {
  uint16_t target = wrap(record.expected - record.outstanding + record.window);
  uint16_t ahead = wrap(target - record.limit);
  if (ahead >= 1 && ahead <= 32767) {
    record.limit = target;
    record.pending = true;
  }
}

bool Model::set_record(int index, const Connection& record) {
  if (record.high_water < record.outstanding) {
    char text[160];
    std::snprintf(text, sizeof text, "record of connection %d written with H=%u below O=%u", index,
                  record.high_water, record.outstanding);
    return fail(text);
  }
  window_sum_ = window_sum_ - connections_[index].committed() + record.committed();
  connections_[index] = record;
  return true;
}

void Model::core_reset() {
  for (auto& record : connections_) record = Connection();
  window_sum_ = 0;

  // the register file and its counters are reset with the block
  for (auto& value : counters_) value = 0;

  // rebuild every bank in index order, generation advanced
  free_order_.clear();
  for (int id = 0; id < kBuffers; ++id) {
    Buffer& buffer = buffers_[id];
    if (buffer.state == kFree) buffer.slack++;
    buffer.generation = wrap(buffer.generation + 1u);
    buffer.state = kFree;
    buffer.granted_pending = false;
    buffer.free_serial = static_cast<uint64_t>(id);
    free_order_.insert({buffer.free_serial, id});
  }
  for (auto& queue : accepted_) queue.clear();
  free_total_ = kBuffers;
}

Decision Model::decide(int port, const Segment& segment) const {
  Decision decision;
  const Connection& record = connections_[segment.connection & 0xFFF];
  decision.before = record;
  Connection next = record;

  // bound to the other port
  if (record.port != port) {
    decision.kind = Kind::kWrongPort;
    decision.after = record;
    return decision;
  }

  // window test
  uint16_t window_span = wrap(record.limit - record.expected);
  if (segment.sync) {
    uint16_t target = wrap(segment.sequence + 1u);
    uint16_t distance = wrap(target - record.expected);
    if (distance == 0) {
      decision.kind = Kind::kSyncCurrent;
      next.pending = true;
    } else if (distance <= window_span) {
      decision.kind = Kind::kSyncWindow;
      decision.gap = true;
      decision.abort_open = record.open;
      next.expected = target;
      next.open = false;
      next.pending = true;
      apply_limit(next);
    } else {
      decision.kind = distance < 32768 ? Kind::kOverrun : Kind::kLate;
    }
    decision.after = next;
    return decision;
  }

  uint16_t distance = wrap(segment.sequence - record.expected);
  if (distance >= window_span) {
    decision.kind = distance < 32768 ? Kind::kOverrun : Kind::kLate;
    decision.after = record;
    return decision;
  }

  // disabled connection takes the credit and aborts an open message
  if (!record.enable) {
    decision.kind = Kind::kDisabled;
    decision.abort_open = record.open;
    next.expected = wrap(segment.sequence + 1u);
    next.open = false;
    apply_limit(next);
    decision.after = next;
    return decision;
  }

  // gap ends any open message
  bool open = record.open;
  if (distance > 0) {
    decision.gap = true;
    if (open) decision.abort_open = true;
    open = false;
  }

  // message check
  uint16_t message = segment.message & 0xFFF;
  uint16_t index = segment.index & 0xFFF;
  if (segment.first) {
    if (open) decision.abort_open = true;
    next.open = !segment.last;
    next.message = message;
    next.next_index = (index + 1) & 0xFFF;
  } else if (!open || message != record.message || index != record.next_index) {
    decision.kind = Kind::kOrphan;
    if (open) decision.abort_open = true;
    next.expected = wrap(segment.sequence + 1u);
    next.open = false;
    apply_limit(next);
    decision.after = next;
    return decision;
  } else {
    next.open = !segment.last;
    next.next_index = (record.next_index + 1) & 0xFFF;
  }

  // grant, raising H when O stood at it
  decision.kind = Kind::kAccept;
  next.expected = wrap(segment.sequence + 1u);
  next.outstanding = static_cast<uint16_t>((next.outstanding + 1) & 0x7FFF);
  if (record.outstanding == record.high_water) next.high_water = next.outstanding;
  apply_limit(next);
  decision.after = next;
  return decision;
}

std::vector<Entry> Model::commit(const Decision& decision, const Segment& segment,
                                 bool granted, uint32_t handle) {
  std::vector<Entry> entries;
  int index = segment.connection & 0xFFF;

  // retry leaves the record as it was
  if (decision.kind == Kind::kAccept && !granted) {
    counters_[kSegRetry]++;
    return entries;
  }

  set_record(index, decision.after);
  if (segment.sync) counters_[kSyncReceived]++;
  if (decision.gap) counters_[kGaps]++;

  if (decision.abort_open) {
    Entry aborted;
    aborted.connection = static_cast<uint16_t>(index);
    aborted.status = kMessageAborted;
    aborted.ring = decision.before.consumer;
    entries.push_back(aborted);
    counters_[kMessagesAborted]++;
  }

  switch (decision.kind) {
    case Kind::kWrongPort: counters_[kSegWrongPort]++; break;
    case Kind::kLate: counters_[kSegLate]++; break;
    case Kind::kOverrun: counters_[kSegOverrun]++; break;
    case Kind::kDisabled: counters_[kSegDisabled]++; break;
    case Kind::kOrphan: counters_[kSegOrphan]++; break;
    case Kind::kSyncCurrent:
    case Kind::kSyncWindow: break;
    case Kind::kAccept: {
      Entry entry;
      entry.handle = handle;
      entry.connection = static_cast<uint16_t>(index);
      entry.length = segment.length;
      entry.first = segment.first;
      entry.last = segment.last;
      entry.status = kOk;
      entry.ring = decision.before.consumer;
      entries.push_back(entry);
      counters_[kSegGranted]++;
      break;
    }
  }
  counters_[kCompletions] += entries.size();
  return entries;
}

bool Model::config_write(int index, const Config& config) {
  Connection next = connections_[index];
  uint32_t old_committed = next.committed();
  uint32_t increase = config.window > old_committed ? config.window - old_committed : 0;
  if (window_sum_ + increase > kWindowSumLimit) {
    counters_[kWindowRefused]++;
    return false;
  }
  next.enable = config.enable;
  next.port = config.port;
  next.consumer = config.consumer;
  next.window = config.window & 0x7FFF;
  apply_limit(next);
  return set_record(index, next);
}

bool Model::credit_return(int index) {
  Connection next = connections_[index];
  if (next.outstanding == 0) {
    char text[80];
    std::snprintf(text, sizeof text, "credit return to connection %d with nothing outstanding",
                  index);
    return fail(text);
  }
  next.outstanding--;
  apply_limit(next);
  return set_record(index, next);
}

uint16_t Model::read_and_clear(int index) {
  uint16_t before = connections_[index].high_water;
  clear_high_water(index);
  return before;
}

void Model::clear_high_water(int index) {
  Connection next = connections_[index];
  next.high_water = next.outstanding;
  set_record(index, next);
}

void Model::clear_high_water_all() {
  for (int index = 0; index < kConnections; ++index) clear_high_water(index);
}

void Model::credit_pop(int index) {
  connections_[index].pending = false;
  counters_[kCreditUpdates]++;
}

void Model::sweep_all() {
  for (auto& record : connections_)
    if (record.enable) record.pending = true;
}

bool Model::port_abort(int index, int port) {
  Connection& record = connections_[index];
  char text[120];
  if (record.port != port || !record.open) {
    std::snprintf(text, sizeof text,
                  "port-down abort of connection %d (port %d, open %d) for port %d", index,
                  record.port, record.open, port);
    return fail(text);
  }
  record.open = false;
  counters_[kPortAborts]++;
  counters_[kCompletions]++;
  return true;
}

bool Model::offer(int bank, uint32_t handle) {
  int id = handle & 0x7FFF;
  uint16_t generation = handle >> 16;
  Buffer& buffer = buffers_[id];
  char text[200];

  // handle and home bank
  if (handle & 0x8000u) {
    std::snprintf(text, sizeof text, "bank %d offered handle 0x%08x with the reserved bit", bank,
                  handle);
    return fail(text);
  }
  if (id % kBanks != bank) {
    std::snprintf(text, sizeof text, "bank %d offered buffer %d of bank %d", bank, id,
                  id % kBanks);
    return fail(text);
  }
  if (buffer.state != kFree) {
    std::snprintf(text, sizeof text, "bank %d offered buffer %d in state %d", bank, id,
                  buffer.state);
    return fail(text);
  }

  // generation advanced by the pop. A RAM starts with unknown contents, so the first
  // offer after power-up may carry any generation.
  uint16_t step = wrap(generation - buffer.generation - 1u);
  if (!buffer.unseen && step > buffer.slack) {
    std::snprintf(text, sizeof text,
                  "bank %d offered buffer %d with generation %u, last seen %u (slack %u)", bank,
                  id, generation, buffer.generation, buffer.slack);
    return fail(text);
  }

  // global free order
  auto position = free_order_.find({buffer.free_serial, id});
  if (position == free_order_.end()) {
    std::snprintf(text, sizeof text, "bank %d offered buffer %d before it was appended", bank,
                  id);
    return fail(text);
  }
  if (free_order_.begin()->first != buffer.free_serial) {
    std::snprintf(text, sizeof text,
                  "bank %d offered buffer %d out of free order (buffer %d came back first)", bank,
                  id, free_order_.begin()->second);
    return fail(text);
  }
  free_order_.erase(position);

  buffer.state = kReserved;
  buffer.generation = generation;
  buffer.slack = 0;
  buffer.unseen = false;
  return true;
}

bool Model::grant(uint32_t handle, int connection) {
  int id = handle & 0x7FFF;
  uint16_t generation = handle >> 16;
  Buffer& buffer = buffers_[id];
  char text[200];
  if (buffer.state == kGranted || buffer.granted_pending) {
    std::snprintf(text, sizeof text,
                  "buffer %d granted twice: handle 0x%08x to connection %d, still held by "
                  "connection %d",
                  id, handle, connection, buffer.owner);
    return fail(text);
  }
  if (buffer.state != kReserved || buffer.generation != generation || (handle & 0x8000u)) {
    std::snprintf(text, sizeof text,
                  "grant of handle 0x%08x that was never offered (state %d, generation %u)",
                  handle, buffer.state, buffer.generation);
    return fail(text);
  }
  buffer.granted_pending = true;
  buffer.owner = static_cast<uint16_t>(connection);
  return true;
}

bool Model::claim(int bank, int index, int connection) {
  int id = index * kBanks + bank;
  Buffer& buffer = buffers_[id];
  if (!buffer.granted_pending || buffer.owner != connection) {
    char text[160];
    std::snprintf(text, sizeof text,
                  "claim of buffer %d for connection %d without a grant (state %d, owner %d)", id,
                  connection, buffer.state, buffer.owner);
    return fail(text);
  }
  buffer.granted_pending = false;
  buffer.state = kGranted;
  free_total_--;
  return true;
}

Verdict Model::predict_return(uint32_t handle) const {
  if (handle & 0x8000u) return kMalformed;
  const Buffer& buffer = buffers_[handle & 0x7FFF];
  if (buffer.state != kGranted) return kNotGranted;
  if (buffer.generation != (handle >> 16)) return kStale;
  return kAccepted;
}

Verdict Model::apply_return(uint32_t handle, int* owner) {
  Verdict verdict = predict_return(handle);
  switch (verdict) {
    case kMalformed: counters_[kReturnMalformed]++; break;
    case kNotGranted: counters_[kReturnNotGranted]++; break;
    case kStale: counters_[kReturnStale]++; break;
    case kAccepted: {
      int id = handle & 0x7FFF;
      Buffer& buffer = buffers_[id];
      counters_[kReturnAccepted]++;
      buffer.state = kFree;
      free_total_++;
      accepted_[id % kBanks].push_back(id);
      if (owner) *owner = buffer.owner;
      break;
    }
  }
  return verdict;
}

bool Model::append(int bank, uint64_t cycle) {
  if (accepted_[bank].empty()) {
    char text[80];
    std::snprintf(text, sizeof text, "bank %d appended a buffer that no return freed", bank);
    return fail(text);
  }
  int id = accepted_[bank].front();
  accepted_[bank].pop_front();
  // appends of one cycle join the free order in bank order
  buffers_[id].free_serial = (kBuffers + cycle) * kBanks + static_cast<uint64_t>(bank);
  free_order_.insert({buffers_[id].free_serial, id});
  return true;
}

}  // namespace ref
