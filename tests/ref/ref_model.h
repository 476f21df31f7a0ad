// Accounting and credit reference model

#pragma once

#include <cstdint>
#include <deque>
#include <set>
#include <string>
#include <utility>
#include <vector>

namespace ref {

constexpr int kConnections = 4096;
constexpr int kEngines = 4;
constexpr int kBuffers = 32768;
constexpr int kBanks = 8;
constexpr int kBankRecords = kBuffers / kBanks;
constexpr int kPorts = 2;
constexpr uint32_t kWindowSumLimit = 28672;

// completion status codes
enum Status : uint8_t { kOk = 0, kMessageAborted = 1, kPortDown = 2, kFrameLost = 3 };

// response codes
enum Code : uint8_t { kGrant = 0, kRetry = 1, kDrop = 2 };

// return verdicts
enum Verdict : uint8_t { kAccepted = 0, kNotGranted = 1, kStale = 2, kMalformed = 3 };

enum BufferState : uint8_t { kFree = 0, kReserved = 1, kGranted = 2 };

// counters in register order from RETURN_MALFORMED
enum Counter {
  kReturnMalformed,
  kReturnNotGranted,
  kReturnStale,
  kReturnAccepted,
  kSegLate,
  kSegOverrun,
  kSegDisabled,
  kSegWrongPort,
  kSegOrphan,
  kSegRetry,
  kSegGranted,
  kSyncReceived,
  kGaps,
  kMessagesAborted,
  kPortAborts,
  kWindowRefused,
  kFrameLostCount,
  kCompletions,
  kCreditUpdates,
  kCounterCount
};

const char* counter_name(int counter);

// segment outcome before the buffer decision
enum class Kind {
  kWrongPort,
  kLate,
  kOverrun,
  kSyncCurrent,
  kSyncWindow,
  kDisabled,
  kOrphan,
  kAccept
};

const char* kind_name(Kind kind);

struct Segment {
  bool sync = false;
  uint16_t connection = 0;
  uint16_t message = 0;
  uint16_t index = 0;
  uint16_t sequence = 0;
  uint16_t length = 0;
  bool first = false;
  bool last = false;
};

struct Config {
  bool enable = false;
  int port = 0;
  int consumer = 0;
  uint16_t window = 0;
};

struct Connection {
  bool enable = false;
  int port = 0;
  int consumer = 0;
  uint16_t window = 0;
  uint16_t outstanding = 0;
  uint16_t expected = 0;
  uint16_t limit = 0;
  bool open = false;
  uint16_t message = 0;
  uint16_t next_index = 0;
  bool pending = false;
  uint16_t high_water = 0;  // largest outstanding since the last clear

  uint32_t committed() const;
  bool operator==(const Connection& other) const;
};

std::string describe(const Connection& record);

// one completion ring entry as the block writes it
struct Entry {
  uint32_t handle = 0;
  uint16_t connection = 0;
  uint16_t length = 0;
  bool first = false;
  bool last = false;
  uint8_t status = kOk;
  int ring = 0;
};

struct Decision {
  Kind kind = Kind::kAccept;
  bool gap = false;
  bool abort_open = false;  // an open message ends with a message-aborted entry
  Connection before;
  Connection after;  // for kAccept, the record after a grant, high-water mark raised
};

struct Buffer {
  BufferState state = kFree;
  bool granted_pending = false;  // grant seen, claim not yet at the bank
  uint16_t generation = 0;
  uint16_t owner = 0;
  uint16_t slack = 0;  // unseen generation steps allowed after core resets
  bool unseen = true;  // no offer since power-up, so any generation is allowed
  uint64_t free_serial = 0;
};

class Model {
 public:
  Model();

  // core reset: tables rebuilt, every handle before it stale
  void core_reset();

  // connections
  const Connection& connection(int index) const { return connections_[index]; }
  Decision decide(int port, const Segment& segment) const;
  std::vector<Entry> commit(const Decision& decision, const Segment& segment, bool granted,
                            uint32_t handle);
  bool config_write(int index, const Config& config);
  bool credit_return(int index);
  void credit_pop(int index);
  void sweep_all();
  bool port_abort(int index, int port);
  uint32_t window_sum() const { return window_sum_; }

  // high-water marks
  uint16_t read_and_clear(int index);
  void clear_high_water(int index);
  void clear_high_water_all();

  // buffers
  const Buffer& buffer(int id) const { return buffers_[id]; }
  bool offer(int bank, uint32_t handle);
  bool grant(uint32_t handle, int connection);
  bool claim(int bank, int index, int connection);
  Verdict predict_return(uint32_t handle) const;
  Verdict apply_return(uint32_t handle, int* owner);
  bool append(int bank, uint64_t cycle);
  void malformed() { counters_[kReturnMalformed]++; }
  uint32_t free_total() const { return free_total_; }
  uint32_t inflight_total() const { return kBuffers - free_total_; }

  // counters
  uint64_t counter(int counter) const { return counters_[counter]; }
  void count(int counter, uint64_t amount = 1) { counters_[counter] += amount; }

  // last error text, set by any call that returns false
  const std::string& error() const { return error_; }

 protected:
  // refuses a record whose high-water mark is below its outstanding count
  bool set_record(int index, const Connection& record);

 private:
  static void apply_limit(Connection& record);
  bool fail(const std::string& text);

  std::vector<Connection> connections_;
  std::vector<Buffer> buffers_;
  std::deque<int> accepted_[kBanks];
  std::set<std::pair<uint64_t, int>> free_order_;
  uint64_t free_serial_ = 0;
  uint32_t window_sum_ = 0;
  uint32_t free_total_ = kBuffers;
  uint64_t counters_[kCounterCount] = {};
  std::string error_;
};

}  // namespace ref
