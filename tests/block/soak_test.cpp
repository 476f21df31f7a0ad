// Block soak driver

#include <algorithm>
#include <chrono>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <queue>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vsoak_top.h"
#include "ref_model.h"
#include "verilated.h"

namespace {

constexpr int kPorts = 2;
constexpr int kEngines = 4;
constexpr int kBanks = 8;
constexpr int kConnections = 4096;
constexpr int kBuffers = 32768;
constexpr int kCompletionRings = 4;
constexpr int kReturnRings = 3;
constexpr uint32_t kWindowSumLimit = 28672;
constexpr uint32_t kWindowMax = 0x7FFF;

// word addresses of the rings
constexpr uint32_t kMemoryBase = 0x1000000;
constexpr uint32_t kMemoryWords = 0x100000;
constexpr uint32_t kCompletionBase = 0x1000000;
constexpr uint32_t kCompletionStride = 0x20000;
constexpr uint32_t kReturnBase = 0x1080000;
constexpr uint32_t kReturnStride = 0x8000;
constexpr uint32_t kPageWords = 512;

// block registers
constexpr uint16_t kRegisterId = 0x000;
constexpr uint16_t kRegisterStatus = 0x004;
constexpr uint16_t kRegisterControl = 0x008;
constexpr uint16_t kRegisterSnapshot = 0x00C;
constexpr uint16_t kRegisterFreeTotal = 0x010;
constexpr uint16_t kRegisterInflightTotal = 0x014;
constexpr uint16_t kRegisterWindowSum = 0x018;
constexpr uint16_t kRegisterSweepInterval = 0x01C;
constexpr uint16_t kRegisterHighWaterClear = 0x020;
constexpr uint16_t kRegisterConnIndex = 0x040;
constexpr uint16_t kRegisterConnConfig = 0x044;
constexpr uint16_t kRegisterConnCommand = 0x048;
constexpr uint16_t kRegisterConnState0 = 0x04C;
constexpr uint16_t kRegisterCounters = 0x100;
constexpr uint16_t kRegisterCqControl = 0x200;
constexpr uint16_t kRegisterCqConsumer = 0x20C;
constexpr uint16_t kRegisterRrControl = 0x280;
constexpr uint16_t kRegisterRrProducer = 0x288;
constexpr uint32_t kBlockId = 0x52424D01;
constexpr uint32_t kStatusReady = 1;
constexpr uint32_t kStatusClearing = 2;
constexpr int kStateWords = 5;
constexpr int kEngineRecords = kConnections / kEngines;

// response codes
constexpr int kGrant = 0;
constexpr int kRetry = 1;
constexpr int kDrop = 2;

// bounds taken from the specification
constexpr uint64_t kRebuildBound = 4096 + 64;
constexpr uint64_t kResponseEarliest = 5;
constexpr uint64_t kResponseLatest = 5 + 8;
constexpr uint64_t kPortDownBound = 50000;
constexpr uint64_t kRetryWait = 8;
constexpr uint64_t kBufferAge = 5;
constexpr uint64_t kFailureLimit = 20;
constexpr uint32_t kClaimsInFlight = 4;

// A step leaves the engine's decide stage two cycles after its issue, and a
// walk of the idle engines issues its first step two cycles after the write.
constexpr uint64_t kClearSettle = 2;
constexpr uint64_t kClearStart = 2;

// Steps are steered next to grants and returns of their own record, and the
// meetings are counted by the cycles between the two issues, in each order.
constexpr int kMeetingSpan = 6;
enum Meeting { kStepGrant, kGrantStep, kStepReturn, kReturnStep, kMeetings };
const char* const kMeetingNames[kMeetings] = {"step then grant", "grant then step", "step then return",
                                              "return then step"};

// Read-and-clears are steered next to credit returns of their connection and
// counted in the same way. The return word waits at the memory port and the
// command write at the head of the APB queue, and the two are let go so that
// the engine issues the command kClearEarliest to kClearLatest cycles after
// the return. A credit return usually issues 10 cycles after its word is
// delivered, and a command 2 cycles after the setup cycle of its write.
enum ClearMeeting { kClearReturn, kReturnClear, kClearMeetings };
const char* const kClearMeetingNames[kClearMeetings] = {"read-and-clear then return",
                                                        "return then read-and-clear"};
constexpr int kReturnLatency = 10;
constexpr int kCommandLatency = 2;
constexpr int kClearEarliest = -kMeetingSpan - 1;
constexpr int kClearLatest = kMeetingSpan + 1;
constexpr uint64_t kClearSearchLimit = 400;

#ifdef SOAK_BLOCK_EVENTS
constexpr bool kEvents = true;
#else
constexpr bool kEvents = false;
#endif

// Named checks

enum Check {
  kCheckResponseCode,
  kCheckResponseDescriptor,
  kCheckResponseLatency,
  kCheckResponseUnexpected,
  kCheckDoubleGrant,
  kCheckGrantHeld,
  kCheckClaim,
  kCheckOffer,
  kCheckAppend,
  kCheckBankVerdict,
  kCheckBankCredit,
  kCheckCreditReturn,
  kCheckDispatchEngine,
  kCheckEngineOrder,
  kCheckCreditBackward,
  kCheckCreditAhead,
  kCheckWindowRefusal,
  kCheckRefusedEvent,
  kCheckRejectEvent,
  kCheckEntryMatch,
  kCheckEntryPhase,
  kCheckPortAbort,
  kCheckPortDownBound,
  kCheckAbortDone,
  kCheckScanComplete,
  kCheckMemoryCommand,
  kCheckReclaimOrder,
  kCheckReturnConsumer,
  kCheckCompletionProducer,
  kCheckBankPool,
  kCheckSnapshotSum,
  kCheckSnapshotFree,
  kCheckDrainPool,
  kCheckWindowSum,
  kCheckCounter,
  kCheckRecordTraffic,
  kCheckRecordDrain,
  kCheckCreditBack,
  kCheckSenderLimit,
  kCheckResetQuiet,
  kCheckRebuildTime,
  kCheckFirstAccess,
  kCheckReadyOutput,
  kCheckStatus,
  kCheckDrainTime,
  kCheckPrefetchQueue,
  kCheckRetryReached,
  kCheckHighWaterRead,
  kCheckHighWaterClear,
  kCheckClearStatus,
  kCheckClearStep,
  kCheckClearIdle,
  kCheckWalkMeeting,
  kCheckClearReturnMeeting,
  kCheckDesignAssertion,
  kCheckCount
};

const char* const kCheckNames[kCheckCount] = {
    "response_code",     "response_descriptor", "response_latency",   "response_unexpected",
    "double_grant",      "grant_held",          "claim",              "offer",
    "append",            "bank_verdict",        "bank_credit",        "credit_return",
    "dispatch_engine",   "engine_order",        "credit_backward",    "credit_ahead",
    "window_refusal",    "refused_event",       "reject_event",       "entry_match",
    "entry_phase",       "port_abort",          "port_down_bound",    "abort_done",
    "scan_complete",     "memory_command",      "reclaim_order",
    "return_consumer",   "completion_producer", "bank_pool",          "snapshot_sum",
    "snapshot_free",     "drain_pool",          "window_sum",         "counter",
    "record_traffic",    "record_drain",        "credit_back",        "sender_limit",
    "reset_quiet",       "rebuild_time",        "first_access",       "ready_output",
    "status",            "drain_time",          "prefetch_queue",     "retry_reached",
    "high_water_read",   "high_water_clear",    "clear_status",       "clear_step",
    "clear_idle",        "walk_meeting",        "clear_return_meeting", "design_assertion"};

// A check named with --break has its outcome inverted, so that a run shows
// the check able to fail.
class Checks {
 public:
  void set_broken(int check) { broken_ = check; }
  void set_cycle(uint64_t cycle) { cycle_ = cycle; }

  bool pass(Check check, bool condition, const char* format, ...) {
    evaluated_[check]++;
    if (check == broken_) condition = !condition;
    if (condition) return true;
    failures_++;
    if (failures_ <= kPrintLimit) {
      char text[600];
      va_list arguments;
      va_start(arguments, format);
      std::vsnprintf(text, sizeof text, format, arguments);
      va_end(arguments);
      std::printf("  FAIL %s at cycle %llu: %s\n", kCheckNames[check],
                  static_cast<unsigned long long>(cycle_), text);
      std::fflush(stdout);
    }
    return false;
  }

  uint64_t failures() const { return failures_; }
  uint64_t evaluated(int check) const { return evaluated_[check]; }
  int broken() const { return broken_; }

 private:
  static constexpr uint64_t kPrintLimit = 40;
  uint64_t evaluated_[kCheckCount] = {};
  uint64_t failures_ = 0;
  uint64_t cycle_ = 0;
  int broken_ = -1;
};

class Random {
 public:
  explicit Random(uint64_t seed) : engine_(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint32_t below(uint32_t limit) { return limit ? static_cast<uint32_t>(engine_() % limit) : 0; }
  uint32_t range(uint32_t low, uint32_t high) { return low + below(high - low + 1); }
  bool chance(uint32_t part, uint32_t whole = 100) { return below(whole) < part; }
  uint32_t bits() { return static_cast<uint32_t>(engine_()); }

 private:
  std::mt19937_64 engine_;
};

uint16_t wrap(uint32_t value) { return static_cast<uint16_t>(value & 0xFFFF); }

// ahead of by less than half the sequence space
bool ahead(uint16_t value, uint16_t base) { return wrap(value - base) < 32768; }

// Completion descriptor as it crosses the block's ports
struct Descriptor {
  int ring = 0;
  bool abort_previous = false;
  bool has_entry = false;
  uint32_t handle = 0;
  int connection = 0;
  int length = 0;
  bool first = false;
  bool last = false;
  int status = 0;
};

Descriptor decode(uint64_t bits) {
  Descriptor descriptor;
  descriptor.ring = static_cast<int>(bits >> 62 & 3);
  descriptor.abort_previous = bits >> 61 & 1;
  descriptor.has_entry = bits >> 60 & 1;
  descriptor.handle = static_cast<uint32_t>(bits >> 28);
  descriptor.connection = static_cast<int>(bits >> 16 & 0xFFF);
  descriptor.length = static_cast<int>(bits >> 5 & 0x7FF);
  descriptor.first = bits >> 4 & 1;
  descriptor.last = bits >> 3 & 1;
  descriptor.status = static_cast<int>(bits & 7);
  return descriptor;
}

struct Options {
  uint64_t seed = 1;
  uint64_t segments = 100000;
  uint64_t phase_segments = 25000;
  int reset_percent = 50;
  int port_down_percent = 60;
  bool list = false;
};

// Stimulus settings drawn for each phase
struct Personality {
  uint32_t hold_minimum = 0;
  uint32_t hold_span = 0;
  uint32_t duplicate = 0;  // per 1,024 returns
  uint32_t stale = 0;
  uint32_t malformed = 0;
  uint32_t garbage = 0;
  uint32_t memory_ready = 90;  // percent
  uint32_t write_ready = 90;
  uint32_t credit_ready = 90;
  uint32_t payload_delay = 40;
  uint32_t config_interval = 400;
  uint32_t consumer_stall = 2;
  uint32_t irregular = 20;  // percent of segments that break the rules
  uint32_t sweep_interval = 200;
};

// Sender side of one connection
struct Sender {
  uint16_t next = 0;
  uint16_t limit = 0;
  bool open = false;
  uint16_t message = 0;
  uint16_t index = 0;
};

enum class Shape { kNormal, kGap, kSync, kLate, kOverrun, kWrongPort, kOrphan, kDisabled, kRandom };

// An operation held back until the walk of an engine nears one of its records
struct Steer {
  int engine = -1;
  int record = 0;
  int lead = 0;  // records ahead of the walk at release, or cycles after the step if negative
  uint64_t since = 0;
};

struct Request {
  bool valid = false;     // presented to the block
  bool waiting = false;   // accepted, response due
  uint64_t accepted = 0;
  uint64_t retry_at = 0;
  bool opening = false;  // held at the port through a rebuild
  bool held = false;     // kept back until a command, a return or the walk
  uint64_t release_at = ~0ull;
  int awaits = -1;       // connection whose credit return lets it go
  Steer steer;           // kept back until the walk nears its record
  Shape shape = Shape::kNormal;
  ref::Segment segment;
};

struct PortDescriptor {
  uint64_t bits = 0;
  uint64_t due = 0;
  bool grant = false;
};

enum class Down { kUp, kStopping, kDown, kAborted, kRising };

struct PortState {
  Request request;
  int collision = 0;  // hold the next segment beside a read (1), read-and-clear (2) or return (3)
  int burst_connection = -1;  // the next few segments go to this connection
  int burst_left = 0;
  std::deque<PortDescriptor> descriptors;
  Down down = Down::kUp;
  uint64_t down_cycle = 0;
  uint32_t producers_at_abort[kCompletionRings] = {};
  uint64_t credit_stall_until = 0;
};

// Operations of one engine pipeline, in issue order
struct Command;

struct Operation {
  enum Kind { kSegment, kReturn, kWrite, kRead, kReadClear, kStep } kind = kSegment;
  uint64_t issue = 0;
  int port = 0;
  int connection = 0;
  ref::Segment segment;
  bool answered = false;
  int code = 0;
  bool completion_valid = false;
  uint64_t completion = 0;
  ref::Config config;
  bool done = false;
  bool refused = false;
  std::shared_ptr<Command> command;
};

// A connection command issued over APB
struct Command {
  bool write = false;
  bool clear = false;  // read-and-clear
  int connection = 0;
  ref::Config config;
  bool resolved = false;
  bool refused = false;
  ref::Connection record;
  uint32_t state[kStateWords] = {};
  bool traffic = true;
  bool scanning = false;
};

// The high-water clear as the driver expects it, from the write that starts
// it until a STATUS read shows it finished
struct Walk {
  bool running = false;
  bool idle = false;  // started with the block drained
  uint64_t started = 0;
  uint64_t next_poll = 0;
  int steps[kEngines] = {};
  uint64_t first_step[kEngines] = {};
  uint64_t last_step[kEngines] = {};

  int finished() const {
    int count = 0;
    for (int steps_taken : steps) count += steps_taken == kEngineRecords;
    return count;
  }
  uint64_t last() const { return *std::max_element(std::begin(last_step), std::end(last_step)); }
};

struct ApbOperation {
  bool write = false;
  uint16_t address = 0;
  uint32_t data = 0;
  std::function<bool(uint32_t)> done;  // false repeats the access
  std::function<bool(ApbOperation&)> ready;  // false keeps the access waiting at the head
};

// A read-and-clear waiting at the APB head and a return word held at the
// memory port, let go a drawn number of cycles apart
struct ClearSteer {
  bool queued = false;
  uint64_t since = 0;
  uint64_t word = ~0ull;  // position of the held word among the words delivered
  int spacing = 0;        // from the return to the command, negative if the command leads
  bool timed = false;
  uint64_t word_at = ~0ull;
  uint64_t command_at = 0;
};

struct Held {
  uint64_t due = 0;
  uint64_t order = 0;
  uint32_t handle = 0;
  bool copy = false;  // a duplicate, not the consumer's own return
  bool operator<(const Held& other) const {
    return due != other.due ? due > other.due : order > other.order;
  }
};

struct Expected {
  ref::Entry entry;
  uint64_t serial = 0;
};

struct Pending {
  uint32_t key = 0;       // handle, or connection and window of a refusal
  uint32_t reason = 0;    // bit mask of acceptable reasons
  uint64_t deadline = 0;
};

struct Totals {
  uint64_t segments = 0;
  uint64_t grants = 0;
  uint64_t retries = 0;
  uint64_t openings = 0;  // segments held at a port through a rebuild
  uint64_t opening_retries = 0;
  uint64_t drops = 0;
  uint64_t returns_written = 0;
  uint64_t duplicates = 0;
  uint64_t stale = 0;
  uint64_t malformed = 0;
  uint64_t garbage = 0;
  uint64_t counters[ref::kCounterCount] = {};
  uint64_t kinds[8] = {};
  uint64_t resets = 0;
  uint64_t port_downs = 0;
  uint64_t window_writes = 0;
  uint64_t claim_races = 0;
  uint64_t lagging_refusals = 0;
  uint64_t overtaken_updates = 0;  // credit updates behind one sent on the other port
  uint64_t connection_reads = 0;
  uint64_t read_clears = 0;
  uint64_t clears = 0;
  uint64_t clears_ignored = 0;   // written while a clear runs
  uint64_t clear_writes_zero = 0;  // written with bit 0 clear
  uint64_t clears_reset = 0;     // cut short by a core reset
  uint64_t clears_rebuild = 0;   // written during a rebuild
  uint64_t read_clears_rebuild = 0;
  uint64_t steps = 0;
  uint64_t collisions = 0;  // commands written beside a segment of their connection
  uint64_t command_after[4] = {};   // commands 0..3 cycles after a segment of their connection
  uint64_t command_before[4] = {};  // and before one
  uint64_t step_meets = 0;          // steps within 2 cycles of a segment of their connection
  uint64_t return_holds = 0;        // segments held for a credit return of their connection
  uint64_t return_after[4] = {};    // segments 0..3 cycles after a return of their connection
  uint64_t steered_segments = 0;    // segments held until the walk neared their record
  uint64_t steered_returns = 0;     // returns held in memory until the walk neared their record
  uint64_t meetings[kMeetings][kMeetingSpan + 1] = {};
  uint64_t steered_clears = 0;      // read-and-clears let go beside a held return word
  uint64_t clear_meetings[kClearMeetings][kMeetingSpan + 1] = {};
  uint64_t snapshots = 0;
  uint64_t checkpoints = 0;
  uint64_t completion_full = 0;  // cycles with a completion ring full
  uint64_t return_full = 0;      // cycles with a return waiting for room
};

class Soak {
 public:
  Soak(const Options& options, Checks& checks, int argc, char** argv)
      : options_(options),
        checks_(checks),
        random_(options.seed),
        context_(new VerilatedContext),
        top_(new Vsoak_top(context_.get())),
        memory_(kMemoryWords, 0),
        senders_(kConnections),
        held_(kBuffers, 0),
        last_claim_(kBuffers, 0) {
    context_->commandArgs(argc, argv);

    // keep running past a failed assertion of the design, which is then
    // reported as a check, so that the driver's own checks show too
    context_->fatalOnError(false);
    context_->errorLimit(1000000);
  }

  int run();

 private:
  // cycle
  void step();
  void drive();
  void sample();
  void idle(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; ++i) step();
  }
  template <typename Condition>
  bool wait(Condition condition, uint64_t limit) {
    for (uint64_t i = 0; i < limit && !condition(); ++i) step();
    return condition();
  }

  // phases
  void draw_personality();
  void core_reset(bool first);
  void setup();
  void traffic_phase(uint64_t target);
  void drain();
  void checkpoint();
  void report(const char* label);

  // ports
  void drive_ports();
  void opening_segment(int port);
  bool make_segment(int port, Request& request, int forced = -1);
  int returning_connection(int port);
  int burst(int port);
  void take_response(int port);
  void start_port_down(int port);
  void advance_port_down(int port);

  // model order
  void resolve();
  bool resolvable(int engine, const Operation& operation) const;
  void apply(Operation& operation);
  void resolve_segment(Operation& operation);
  void resolve_write(Operation& operation);
  void take_claims();

  // memory and rings
  void drive_memory();
  void take_memory_command();
  void deliver_word(uint32_t word);
  void consume_rings();
  void take_entry(int ring, uint32_t handle_word, uint32_t word, uint32_t index);
  void write_returns();
  void push_return(int ring, uint32_t handle);
  uint32_t pick_stale();

  // registers
  void apb_push(ApbOperation operation, bool urgent = false);
  void apb_write(uint16_t address, uint32_t data, bool urgent = false,
                 std::function<void()> after = nullptr, bool front = false);
  void apb_read(uint16_t address, std::function<bool(uint32_t)> done, bool urgent = false,
                bool front = false);
  void config_connection(int connection, const ref::Config& config, bool traffic);
  void read_connection(int connection, bool drained, bool clear = false, bool steered = false);
  int busy_connection();
  void hold(int port);
  bool steer_segment(int port, Request& request);
  bool hold_return();
  bool steer_due(const Steer& steer) const;
  void count_meeting(const Operation& operation);
  void steer_read_clear();
  bool place_read_clear(ApbOperation& operation, Command& command);
  bool time_read_clear();
  bool hold_for_clear();
  void count_clear_meeting(const Operation& operation);
  void report_meetings(Check check, const char* name, const uint64_t (&bins)[kMeetingSpan + 1]);
  bool granted_now(uint32_t handle) const;
  void start_clear(bool idle);
  void poll_clear(bool first);
  void take_status(uint32_t value, bool first);
  void take_step(int engine, bool issued_other);
  void count_spacing(int connection, bool segment);
  void check_record(const Command& command, bool drained);
  void random_config();
  void snapshot(bool drained);
  void read_counters();

  // events at the block's outputs
  void expect(std::vector<Pending>& list, uint32_t key, uint32_t reasons, uint64_t within);
  void match(std::vector<Pending>& list, std::vector<Pending>& seen, uint32_t key, uint32_t reason,
             Check check, const char* what);
  void expire(std::vector<Pending>& list, Check check, const char* what);

  std::string unsettled() const;
  bool quiet() const { return unsettled().empty(); }

  // read the model's error only after the call that sets it
  void model_check(Check check, bool result) {
    checks_.pass(check, result, "%s", result ? "the model took the event" : model_.error().c_str());
  }
  uint32_t entry_mask(int ring) const { return completion_size_[ring] - 1; }

  const Options& options_;
  Checks& checks_;
  Random random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vsoak_top> top_;
  ref::Model model_;
  Personality personality_;
  Totals totals_;
  uint64_t cycle_ = 0;
  uint64_t serial_ = 0;
  bool reset_asserted_ = false;
  uint64_t reset_release_ = 0;
  bool block_ready_ = false;
  bool traffic_ = false;
  bool injecting_ = false;
  int config_pause_ = 0;
  int writes_queued_ = 0;
  uint64_t next_config_ = 0;
  uint64_t next_probe_ = 0;
  bool release_all_ = false;
  bool draining_ = false;
  uint64_t last_credit_ = 0;
  uint64_t next_clear_ = 0;
  uint64_t reset_cycle_ = ~0ull;
  uint64_t design_errors_ = 0;
  std::chrono::steady_clock::time_point started_;

  // memory
  std::vector<uint32_t> memory_;
  bool writing_ = false;
  uint32_t write_address_ = 0;
  uint32_t write_left_ = 0;
  std::deque<std::pair<uint64_t, uint32_t>> read_words_;
  uint64_t memory_stall_until_ = 0;

  // ports and senders
  PortState ports_[kPorts];
  std::vector<Sender> senders_;
  uint16_t last_update_[kPorts][kConnections] = {};

  // model order
  std::deque<Operation> operations_[kEngines];
  std::shared_ptr<Command> command_;
  struct Claim {
    int bank;
    int index;
    int connection;
    uint64_t cycle;
  };
  std::vector<Claim> claims_;
  struct Delivered {
    uint64_t cycle;
    uint32_t handle;
  };
  std::deque<Delivered> delivered_[kEngines];
  struct Verdict {
    uint32_t handle;
    int predicted;
    uint64_t cycle;
  };
  std::deque<Verdict> verdicts_[kBanks];
  std::deque<int> owners_[kBanks];
  std::deque<std::pair<uint64_t, uint32_t>> sum_history_;
  std::deque<std::pair<uint64_t, uint32_t>> free_history_;
  std::vector<std::pair<uint64_t, std::pair<int, uint16_t>>> limit_checks_;

  // rings
  bool rings_on_ = false;
  uint32_t completion_size_[kCompletionRings] = {};
  uint32_t completion_consumer_[kCompletionRings] = {};
  uint32_t completion_reported_[kCompletionRings] = {};
  uint32_t completion_producer_[kCompletionRings] = {};
  bool completion_update_busy_[kCompletionRings] = {};
  uint64_t consumer_stall_until_[kCompletionRings] = {};
  uint32_t return_size_[kReturnRings] = {};
  uint32_t return_producer_[kReturnRings] = {};
  uint32_t return_doorbell_[kReturnRings] = {};
  uint32_t return_consumer_[kReturnRings] = {};
  bool doorbell_busy_[kReturnRings] = {};
  std::priority_queue<Held> pools_[kReturnRings];
  std::deque<uint32_t> dispatch_;
  std::unordered_map<uint32_t, std::deque<Expected>> expected_;
  std::vector<uint32_t> lost_handles_;
  std::vector<uint32_t> held_;
  std::vector<uint64_t> last_claim_;
  std::vector<uint32_t> returned_;
  std::vector<uint32_t> before_reset_;
  uint64_t words_delivered_ = 0;
  uint64_t words_taken_ = 0;

  // events at the ports
  std::vector<Pending> rejects_expected_, rejects_seen_;
  std::vector<Pending> refusals_expected_, refusals_seen_;

  // registers
  std::deque<ApbOperation> apb_urgent_, apb_normal_;
  ApbOperation apb_current_;
  enum class ApbPhase { kIdle, kSetup, kAccess } apb_phase_ = ApbPhase::kIdle;
  std::vector<std::pair<uint64_t, std::shared_ptr<Command>>> deferred_;

  // high-water clear
  Walk walk_;
  bool clear_queued_ = false;  // a HIGH_WATER_CLEAR write or STATUS read on its way
  uint64_t write_issue_[kEngines] = {};

  // issue cycles by connection, for the spacing counts of the summary
  std::vector<uint64_t> segment_issue_ = std::vector<uint64_t>(kConnections, 0);
  std::vector<uint64_t> command_issue_ = std::vector<uint64_t>(kConnections, 0);
  std::vector<uint64_t> step_issue_ = std::vector<uint64_t>(kConnections, 0);
  std::vector<uint64_t> return_issue_ = std::vector<uint64_t>(kConnections, 0);

  // walk steps, grants and returns by connection in model order, and the
  // return word held back for the walk
  std::vector<uint64_t> met_step_ = std::vector<uint64_t>(kConnections, 0);
  std::vector<uint64_t> met_grant_ = std::vector<uint64_t>(kConnections, 0);
  std::vector<uint64_t> met_return_ = std::vector<uint64_t>(kConnections, 0);
  uint64_t steer_word_ = ~0ull;
  Steer steer_return_;

  // read-and-clears steered next to a credit return, and the issue of the
  // last read-and-clear of each connection
  ClearSteer clear_steer_;
  uint64_t next_clear_steer_ = 0;
  std::vector<uint64_t> met_read_clear_ = std::vector<uint64_t>(kConnections, 0);
  std::vector<std::pair<uint64_t, int>> later_reads_;
};

// Cycle

void Soak::step() {
  checks_.set_cycle(cycle_);
  drive();
  top_->clk = 0;
  top_->eval();
  sample();
  top_->clk = 1;
  top_->eval();
  // the first failed assertion of the design fails the run, the rest are counted
  uint64_t errors = context_->errorCount();
  checks_.pass(kCheckDesignAssertion, errors == 0 || design_errors_ > 0,
               "the design reported a failed assertion (see the %%Error line above)");
  design_errors_ = errors;
  cycle_++;
}

void Soak::drive() {
  Vsoak_top& top = *top_;

  // STATUS polls while a high-water clear runs
  if (walk_.running && !clear_queued_ && cycle_ >= walk_.next_poll) poll_clear(false);

  // APB master, whose next access may wait at the head of its queue
  auto& queue = apb_urgent_.empty() ? apb_normal_ : apb_urgent_;
  bool start = apb_phase_ == ApbPhase::kIdle && !queue.empty() &&
               (!queue.front().ready || queue.front().ready(queue.front()));
  if (apb_phase_ == ApbPhase::kSetup) {
    apb_phase_ = ApbPhase::kAccess;
    top.apb_penable = 1;
  } else if (start) {
    apb_current_ = std::move(queue.front());
    queue.pop_front();
    apb_phase_ = ApbPhase::kSetup;
    top.apb_psel = 1;
    top.apb_penable = 0;
    top.apb_pwrite = apb_current_.write;
    top.apb_paddr = apb_current_.address;
    top.apb_pwdata = apb_current_.write ? apb_current_.data : random_.bits();
  } else if (apb_phase_ == ApbPhase::kIdle) {
    top.apb_psel = 0;
    top.apb_penable = 0;
  }

  drive_ports();
  drive_memory();

  // ring index writes of the emulator rings are pulses
  for (int ring = 0; ring < 2; ++ring) {
    top.cq_consumer_write[ring] = 0;
    top.rr_producer_write[ring] = 0;
  }
  if (rings_on_ && block_ready_) {
    for (int ring = 0; ring < 2; ++ring) {
      if (completion_reported_[ring] != completion_consumer_[ring] && random_.chance(30)) {
        top.cq_consumer_write[ring] = 1;
        top.cq_consumer[ring] = completion_consumer_[ring];
        completion_reported_[ring] = completion_consumer_[ring];
      }
      if (return_doorbell_[ring] != return_producer_[ring] && random_.chance(30)) {
        top.rr_producer_write[ring] = 1;
        top.rr_producer[ring] = static_cast<uint16_t>(return_producer_[ring]);
        return_doorbell_[ring] = return_producer_[ring];
      }
    }
    for (int ring = 2; ring < kCompletionRings; ++ring) {
      if (completion_reported_[ring] != completion_consumer_[ring] &&
          !completion_update_busy_[ring]) {
        uint32_t value = completion_consumer_[ring];
        completion_update_busy_[ring] = true;
        apb_write(kRegisterCqConsumer + 0x20 * ring, value, true, [this, ring, value] {
          completion_reported_[ring] = value;
          completion_update_busy_[ring] = false;
        });
      }
    }
    if (return_doorbell_[2] != return_producer_[2] && !doorbell_busy_[2]) {
      uint32_t value = return_producer_[2];
      doorbell_busy_[2] = true;
      apb_write(kRegisterRrProducer + 0x40, value, true, [this, value] {
        return_doorbell_[2] = value;
        doorbell_busy_[2] = false;
      });
    }
  }
}

void Soak::sample() {
  Vsoak_top& top = *top_;

  // nothing moves while the block rebuilds
  bool rebuilt = top.tap_block_ready;
  if (!reset_asserted_ && !rebuilt) {
    for (int port = 0; port < kPorts; ++port)
      checks_.pass(kCheckResetQuiet,
                   !(top.segment_valid[port] && top.segment_ready[port]) &&
                       !top.response_valid[port] && !top.credit_valid[port] &&
                       !top.abort_done[port],
                   "port %d active while the block rebuilds: segment taken %d, response_valid %d, "
                   "credit_valid %d (connection %d), abort_done %d",
                   port, top.segment_valid[port] && top.segment_ready[port],
                   top.response_valid[port], top.credit_valid[port], top.credit_connection[port],
                   top.abort_done[port]);
  }
#ifdef SOAK_BLOCK_EVENTS
  checks_.pass(kCheckReadyOutput, top.block_ready == top.tap_block_ready,
               "ready output %d, tables %s", top.block_ready, rebuilt ? "rebuilt" : "rebuilding");
  for (int ring = 0; ring < kReturnRings; ++ring)
    if (rings_on_)
      checks_.pass(kCheckReturnConsumer, top.rr_consumer[ring] == return_consumer_[ring],
                   "return ring %d consumer %u, reads accepted up to %u", ring,
                   top.rr_consumer[ring], return_consumer_[ring]);
#endif
  if (reset_asserted_) return;
  if (!block_ready_ && rebuilt) {
    block_ready_ = true;
    checks_.pass(kCheckRebuildTime, cycle_ - reset_release_ <= kRebuildBound,
                 "tables rebuilt %llu cycles after the reset",
                 static_cast<unsigned long long>(cycle_ - reset_release_));
  }

  // APB completion
  if (apb_phase_ == ApbPhase::kAccess && top.apb_pready) {
    apb_phase_ = ApbPhase::kIdle;
    ApbOperation operation = std::move(apb_current_);
    bool finished = !operation.done || operation.done(top.apb_prdata);
    if (!finished) apb_urgent_.push_front(std::move(operation));
  }

  // returns entering the banks, in ring order
  for (int bank = 0; bank < kBanks; ++bank) {
    if (!top.tap_bank_return[bank]) continue;
    uint32_t handle = top.tap_bank_return_handle[bank];
    if (checks_.pass(kCheckReclaimOrder, !dispatch_.empty() && dispatch_.front() == handle,
                     "bank %d took 0x%08x, ring order gives 0x%08x", bank, handle,
                     dispatch_.empty() ? 0 : dispatch_.front()))
      dispatch_.pop_front();
    words_taken_++;
    checks_.pass(kCheckReclaimOrder, (handle & 0x7FFF) % kBanks == static_cast<uint32_t>(bank),
                 "handle 0x%08x handed to bank %d", handle, bank);
    int owner = -1;
    ref::Verdict verdict = model_.apply_return(handle, &owner);
    verdicts_[bank].push_back({handle, static_cast<int>(verdict), cycle_});
    if (verdict == ref::kAccepted) owners_[bank].push_back(owner);
  }

  // verdicts and appends
  for (int bank = 0; bank < kBanks; ++bank) {
    uint32_t events = top.tap_bank_events[bank];
    if (events) {
      int seen = events == 4 ? ref::kAccepted : events == 2 ? ref::kNotGranted
                 : events == 1 ? ref::kStale : -1;
      if (checks_.pass(kCheckBankVerdict, !verdicts_[bank].empty() && seen >= 0,
                       "bank %d events 0x%x with %zu returns waiting", bank, events,
                       verdicts_[bank].size())) {
        Verdict verdict = verdicts_[bank].front();
        verdicts_[bank].pop_front();

        // A claim of the same buffer that reaches the bank while the return
        // waits in its queue may be applied first, so a rejection can then
        // be stale as well as not granted.
        bool rejected_both = seen != ref::kAccepted && verdict.predicted != ref::kAccepted &&
                             seen != verdict.predicted;
        bool raced = rejected_both && last_claim_[verdict.handle & 0x7FFF] + 1 >= verdict.cycle;
        if (raced) {
          totals_.claim_races++;
          model_.count(verdict.predicted == ref::kStale ? ref::kReturnStale
                                                        : ref::kReturnNotGranted,
                       ~0ull);
          model_.count(seen == ref::kStale ? ref::kReturnStale : ref::kReturnNotGranted);
        }
        static const char* const names[] = {"accepted", "not granted", "stale", "malformed"};
        checks_.pass(kCheckBankVerdict, seen == verdict.predicted || raced,
                     "bank %d handle 0x%08x %s, model %s", bank, verdict.handle, names[seen],
                     names[verdict.predicted]);
        if (seen != ref::kAccepted) {
          uint32_t reasons = raced ? 0xC : 1u << (seen == ref::kNotGranted ? 2 : 3);
          expect(rejects_expected_, verdict.handle, reasons, 64);
        }
      }
    }
    if (top.tap_append[bank])
      model_check(kCheckAppend, model_.append(bank, cycle_));
  }
  // A bank offers its next buffer into its allocator slot ahead of the global
  // order, so the order is checked where the allocator hands buffers on.
  for (int engine = 0; engine < kEngines; ++engine) {
    if (!top.tap_prefetch[engine]) continue;
    uint32_t handle = top.tap_prefetch_handle[engine];
    model_check(kCheckOffer, model_.offer(static_cast<int>(handle & 0x7FFF) % kBanks, handle));
    delivered_[engine].push_back({cycle_, handle});
  }

  // responses at the ports, then requests and descriptors taken by the block
  for (int port = 0; port < kPorts; ++port)
    if (top.response_valid[port]) take_response(port);
  resolve();
  for (int port = 0; port < kPorts; ++port) {
    Request& request = ports_[port].request;
    if (top.segment_valid[port] && top.segment_ready[port]) {
      request.valid = false;
      request.waiting = true;
      request.accepted = cycle_;
    }
    if (top.completion_valid[port] && top.completion_ready[port])
      ports_[port].descriptors.pop_front();
  }

  // claims reaching the banks
  for (int bank = 0; bank < kBanks; ++bank) {
    if (!top.tap_bank_claim[bank]) continue;
    int index = top.tap_bank_claim_index[bank];
    claims_.push_back({bank, index, top.tap_bank_claim_connection[bank], cycle_});
    last_claim_[index * kBanks + bank] = cycle_;
  }
  take_claims();

  // operations entering the engines
  for (int engine = 0; engine < kEngines; ++engine) {
    for (int port = 0; port < kPorts; ++port) {
      if (!top.tap_segment_issue[engine][port]) continue;
      Request& request = ports_[port].request;
      checks_.pass(kCheckDispatchEngine,
                   request.waiting && request.segment.connection % kEngines == engine,
                   "port %d segment of connection %u issued in engine %d", port,
                   request.segment.connection, engine);
      Operation operation;
      operation.kind = Operation::kSegment;
      operation.issue = cycle_;
      operation.port = port;
      operation.connection = request.segment.connection;
      operation.segment = request.segment;
      operations_[engine].push_back(operation);
      count_spacing(operation.connection, true);
    }
    if (top.tap_return_issue[engine]) {
      Operation operation;
      operation.kind = Operation::kReturn;
      operation.issue = cycle_;
      operation.connection = top.tap_return_connection[engine];
      checks_.pass(kCheckDispatchEngine, operation.connection % kEngines == engine,
                   "credit return of connection %d in engine %d", operation.connection, engine);
      operations_[engine].push_back(operation);
      return_issue_[operation.connection] = cycle_;
    }
    if (top.tap_register_issue[engine]) {
      Operation operation;
      operation.kind = top.tap_register_write ? Operation::kWrite
                       : top.tap_register_clear ? Operation::kReadClear
                                                : Operation::kRead;
      if (top.tap_register_write) write_issue_[engine] = cycle_;
      operation.issue = cycle_;
      operation.connection = top.tap_register_connection;
      uint32_t setting = top.tap_register_config;
      operation.config.enable = setting >> 18 & 1;
      operation.config.port = setting >> 17 & 1;
      operation.config.consumer = setting >> 15 & 3;
      operation.config.window = static_cast<uint16_t>(setting & kWindowMax);
      operation.command = command_;
      checks_.pass(kCheckDispatchEngine,
                   command_ && operation.connection % kEngines == engine &&
                       command_->connection == operation.connection &&
                       command_->write == static_cast<bool>(top.tap_register_write) &&
                       command_->clear == static_cast<bool>(top.tap_register_clear),
                   "register command for connection %d in engine %d (write %d, clear %d)",
                   operation.connection, engine, top.tap_register_write, top.tap_register_clear);
      operations_[engine].push_back(operation);
      if (!top.tap_register_write) count_spacing(operation.connection, false);
    }
    if (top.tap_walk_step[engine]) {
      bool issued_other = top.tap_segment_issue[engine][0] || top.tap_segment_issue[engine][1] ||
                          top.tap_return_issue[engine] || top.tap_register_issue[engine];
      take_step(engine, issued_other);
    }
    // a read may have left the queue already, a write waits for this
    if (top.tap_register_done[engine]) {
      for (auto& operation : operations_[engine]) {
        if (operation.kind == Operation::kWrite && !operation.done) {
          operation.done = true;
          operation.refused = top.tap_register_refused[engine];
          break;
        }
      }
    }
  }

  // credit returns from the banks, in the order of their accepted returns
  for (int bank = 0; bank < kBanks; ++bank) {
    if (!top.tap_bank_credit[bank]) continue;
    int connection = top.tap_bank_credit_connection[bank];
    for (PortState& state : ports_) {
      Request& request = state.request;
      if (request.held && request.awaits == connection) {
        request.awaits = -1;
        request.release_at = cycle_ + random_.below(5);
        state.burst_connection = connection;
        state.burst_left = static_cast<int>(random_.range(1, 3));
        later_reads_.push_back({cycle_ + random_.range(20, 600), connection});
      }
    }
    if (checks_.pass(kCheckBankCredit, !owners_[bank].empty() && owners_[bank].front() == connection,
                     "bank %d credit for connection %d, owner %d", bank, connection,
                     owners_[bank].empty() ? -1 : owners_[bank].front()))
      owners_[bank].pop_front();
  }
  resolve();

  // credit updates at the ports
  for (int port = 0; port < kPorts; ++port) {
    if (!(top.credit_valid[port] && top.credit_ready[port])) continue;
    int connection = top.credit_connection[port];
    uint16_t limit = top.credit_limit[port];
    last_credit_ = cycle_;
    checks_.pass(kCheckCreditBackward, ahead(limit, last_update_[port][connection]),
                 "connection %d limit %u on port %d after %u", connection, limit, port,
                 last_update_[port][connection]);
    last_update_[port][connection] = limit;

    // An update held in the credit register of a port whose connection then
    // moves can be overtaken by a newer one on the other port, so the order
    // is checked on each port and the sender keeps the larger limit.
    Sender& sender = senders_[connection];
    if (ahead(limit, sender.limit)) sender.limit = limit;
    else if (limit != sender.limit) totals_.overtaken_updates++;
    limit_checks_.push_back({cycle_ + 32, {connection, limit}});
    model_.credit_pop(connection);
  }
  for (size_t i = 0; i < limit_checks_.size();) {
    auto& entry = limit_checks_[i];
    if (entry.first > cycle_) {
      ++i;
      continue;
    }
    int connection = entry.second.first;
    uint16_t limit = entry.second.second;
    uint16_t model_limit = model_.connection(connection).limit;
    checks_.pass(kCheckCreditAhead, ahead(model_limit, limit),
                 "connection %d sent limit %u, model limit %u", connection, limit, model_limit);
    entry = limit_checks_.back();
    limit_checks_.pop_back();
  }

  // pool sums in every bank
  uint32_t free_sum = 0;
  uint32_t inflight_sum = 0;
  bool all_ready = true;
  for (int bank = 0; bank < kBanks; ++bank) {
    uint32_t free_count = top.tap_free_count[bank];
    uint32_t inflight_count = top.tap_inflight_count[bank];
    free_sum += free_count;
    inflight_sum += inflight_count;
    all_ready = all_ready && top.tap_bank_ready[bank];
    if (top.tap_bank_ready[bank])
      checks_.pass(kCheckBankPool, free_count + inflight_count == 4096,
                   "bank %d free %u + in flight %u", bank, free_count, inflight_count);
  }
  if (all_ready)
    checks_.pass(kCheckBankPool, free_sum + inflight_sum == kBuffers, "free %u + in flight %u",
                 free_sum, inflight_sum);

  // port down
  for (int port = 0; port < kPorts; ++port) {
    if (ports_[port].down == Down::kUp || ports_[port].down == Down::kStopping)
      checks_.pass(kCheckAbortDone, !top.abort_done[port], "abort_done[%d] without port_down",
                   port);
    advance_port_down(port);
  }

  // memory, rings and consumers
  take_memory_command();
  consume_rings();
  write_returns();

  // rejections and refusals at the block's outputs
#ifdef SOAK_BLOCK_EVENTS
  if (top.reject_valid)
    match(rejects_expected_, rejects_seen_, top.reject_handle, top.reject_reason,
          kCheckRejectEvent, "reject");
  if (top.refused_valid)
    match(refusals_expected_, refusals_seen_,
          static_cast<uint32_t>(top.refused_connection) << 16 | top.refused_window,
          0, kCheckRefusedEvent, "refusal");
  expire(rejects_expected_, kCheckRejectEvent, "reject expected but not seen");
  expire(rejects_seen_, kCheckRejectEvent, "reject seen but not expected");
  expire(refusals_expected_, kCheckRefusedEvent, "refusal expected but not seen");
  expire(refusals_seen_, kCheckRefusedEvent, "refusal seen but not expected");
#endif

  // APB checks that wait for the model
  for (size_t i = 0; i < deferred_.size();) {
    auto& entry = deferred_[i];
    if (!entry.second->resolved && entry.first > cycle_) {
      ++i;
      continue;
    }
    check_record(*entry.second, !entry.second->traffic);
    entry = deferred_.back();
    deferred_.pop_back();
  }

  // model history for the lagging registers
  sum_history_.push_back({cycle_, model_.window_sum()});
  if (sum_history_.size() > 32) sum_history_.pop_front();
  free_history_.push_back({cycle_, model_.free_total()});
  if (free_history_.size() > 32) free_history_.pop_front();
}

// Ports

void Soak::drive_ports() {
  Vsoak_top& top = *top_;
  for (int port = 0; port < kPorts; ++port) {
    PortState& state = ports_[port];
    Request& request = state.request;

    // A retried segment goes again whether or not new traffic is allowed,
    // because the port holds it until it is answered.
    if (request.held) {
      bool due = request.steer.engine < 0 ? cycle_ >= request.release_at : steer_due(request.steer);
      if (due) {
        request.held = false;
        request.steer = Steer();
        request.valid = state.down == Down::kUp;
      }
    } else if (!request.valid && !request.waiting && !reset_asserted_ &&
               cycle_ >= request.retry_at) {
      bool up = state.down == Down::kUp;
      bool allowed = traffic_ && up && state.descriptors.size() < 12;
      if (request.retry_at) {
        request.valid = up;
      } else if (allowed && state.collision == 3) {
        int connection = returning_connection(port);
        if (connection >= 0 && make_segment(port, request, connection)) {
          state.collision = 0;
          request.held = true;
          request.awaits = connection;
          request.release_at = cycle_ + 400;
          totals_.return_holds++;
        } else if (make_segment(port, request)) {
          request.valid = true;
        }
      } else if (allowed && state.collision == 0 && walk_.running && !walk_.idle &&
                 random_.chance(40) && steer_segment(port, request)) {
        totals_.steered_segments++;
      } else if (allowed && make_segment(port, request, burst(port))) {
        request.valid = state.collision == 0;
        if (state.collision) hold(port);
      }
    }
    top.segment_valid[port] = request.valid;
    const ref::Segment& segment = request.segment;
    top.segment_sync[port] = segment.sync;
    top.segment_connection[port] = segment.connection;
    top.segment_message[port] = segment.message;
    top.segment_index[port] = segment.index;
    top.segment_sequence[port] = segment.sequence;
    top.segment_length[port] = segment.length;
    top.segment_first[port] = segment.first;
    top.segment_last[port] = segment.last;

    // descriptors leave in response order once their payload is written
    bool send = !state.descriptors.empty() && state.descriptors.front().due <= cycle_;
    top.completion_valid[port] = send;
    top.completion[port] = send ? state.descriptors.front().bits : 0;

    // the transmitter stalls now and then
    if (cycle_ >= state.credit_stall_until && random_.chance(1, 4000))
      state.credit_stall_until = cycle_ + random_.range(200, 3000);
    top.credit_ready[port] = draining_ || (cycle_ >= state.credit_stall_until &&
                                           random_.chance(personality_.credit_ready));
    top.port_down[port] = state.down == Down::kDown || state.down == Down::kAborted;
  }
}

// Segments follow the sender's view of its credit most of the time and break
// the rules on purpose otherwise. The model decides every outcome.
bool Soak::make_segment(int port, Request& request, int forced) {
  Shape shape = Shape::kNormal;
  if (forced < 0 && random_.chance(personality_.irregular)) {
    static const Shape shapes[] = {Shape::kGap,       Shape::kSync,   Shape::kLate,
                                   Shape::kOverrun,   Shape::kWrongPort, Shape::kOrphan,
                                   Shape::kDisabled,  Shape::kRandom};
    shape = shapes[random_.below(8)];
  }

  // find a connection bound to this port, or to the other one for a wrong-port segment
  int wanted_port = shape == Shape::kWrongPort ? 1 - port : port;
  int connection = forced;
  for (int attempt = 0; attempt < 24 && connection < 0; ++attempt) {
    int candidate = static_cast<int>(random_.below(kConnections));
    const ref::Connection& record = model_.connection(candidate);
    const Sender& sender = senders_[candidate];
    if (record.port != wanted_port) continue;
    if (shape == Shape::kDisabled) {
      if (!record.enable) connection = candidate;
      continue;
    }
    if (!record.enable) continue;
    bool credit = wrap(sender.limit - sender.next) != 0 && ahead(sender.limit, sender.next);
    if (credit || shape == Shape::kLate || shape == Shape::kSync || shape == Shape::kOverrun ||
        shape == Shape::kRandom)
      connection = candidate;
  }
  if (connection < 0) return false;

  // a wrong-port copy leaves the real sender as it was
  Sender spare = senders_[connection];
  Sender& sender = shape == Shape::kWrongPort ? spare : senders_[connection];
  ref::Segment segment;
  segment.connection = static_cast<uint16_t>(connection);
  segment.length = static_cast<uint16_t>(random_.chance(50) ? 30 : random_.below(1485));
  segment.sequence = sender.next;

  // the next data segment of the sender's message
  auto continue_message = [&] {
    if (!sender.open) {
      sender.message++;
      sender.index = 0;
      segment.first = true;
    }
    segment.message = sender.message;
    segment.index = sender.index;
    segment.last = random_.chance(35);
    sender.index++;
    sender.open = !segment.last;
  };

  switch (shape) {
    case Shape::kNormal:
    case Shape::kDisabled:
    case Shape::kWrongPort:
      continue_message();
      break;
    case Shape::kGap: {
      uint16_t skip = static_cast<uint16_t>(random_.range(1, 3));
      if (!ahead(wrap(sender.limit - 1), wrap(sender.next + skip))) skip = 0;
      segment.sequence = wrap(sender.next + skip);
      if (random_.chance(50)) sender.open = false;
      continue_message();
      break;
    }
    case Shape::kSync:
      segment.sync = true;
      segment.sequence = wrap(sender.next - 1);
      segment.length = 0;
      break;
    case Shape::kLate:
      continue_message();
      segment.sequence = wrap(sender.next - 1 - random_.below(40));
      break;
    case Shape::kOverrun:
      continue_message();
      segment.sequence = wrap(sender.limit + random_.below(8));
      break;
    case Shape::kOrphan:
      segment.message = wrap(sender.message + 1 + random_.below(3));
      segment.index = static_cast<uint16_t>(random_.range(1, 9));
      segment.last = random_.chance(30);
      break;
    case Shape::kRandom:
      segment.sync = random_.chance(10);
      segment.sequence = static_cast<uint16_t>(random_.bits());
      segment.message = static_cast<uint16_t>(random_.bits());
      segment.index = static_cast<uint16_t>(random_.below(4));
      segment.first = random_.chance(50);
      segment.last = random_.chance(50);
      break;
  }

  // a sender never reuses a sequence number ahead of its own
  bool moves = shape == Shape::kNormal || shape == Shape::kGap || shape == Shape::kDisabled ||
               shape == Shape::kOrphan;
  if (moves && ahead(segment.sequence, sender.next))
    sender.next = wrap(segment.sequence + 1u);

  request.segment = segment;
  request.shape = shape;
  request.retry_at = 0;
  return true;
}

void Soak::take_response(int port) {
  Vsoak_top& top = *top_;
  PortState& state = ports_[port];
  Request& request = state.request;
  if (!checks_.pass(kCheckResponseUnexpected, request.waiting,
                    "port %d response without a request", port))
    return;
  request.waiting = false;
  uint64_t latency = cycle_ - request.accepted;
  checks_.pass(kCheckResponseLatency,
               latency >= kResponseEarliest && latency <= kResponseLatest,
               "port %d response %llu cycles after the request", port,
               static_cast<unsigned long long>(latency));

  int code = top.response_code[port];
  uint64_t bits = top.response_completion[port];
  bool completion_valid = top.response_completion_valid[port];
  totals_.segments++;

  // attach the answer to the engine's operation
  int engine = request.segment.connection % kEngines;
  bool attached = false;
  for (auto& operation : operations_[engine]) {
    if (operation.kind == Operation::kSegment && operation.port == port && !operation.answered) {
      operation.answered = true;
      operation.code = code;
      operation.completion_valid = completion_valid;
      operation.completion = bits;
      attached = true;
      break;
    }
  }
  checks_.pass(kCheckEngineOrder, attached, "port %d response with no segment in engine %d", port,
               engine);

  // The engine decides two cycles before the response, on the buffers it
  // received a cycle before that, so a buffer delivered kBufferAge cycles ago
  // rules out a RETRY. A grant takes the oldest buffer delivered to the engine.
  std::deque<Delivered>& delivered = delivered_[engine];
  if (code == kRetry) {
    checks_.pass(kCheckPrefetchQueue,
                 delivered.empty() || delivered.front().cycle + kBufferAge > cycle_,
                 "port %d connection %u answered RETRY, engine %d holds 0x%08x since cycle %llu",
                 port, request.segment.connection, engine,
                 delivered.empty() ? 0 : delivered.front().handle,
                 static_cast<unsigned long long>(delivered.empty() ? 0 : delivered.front().cycle));
  } else if (code == kGrant) {
    uint32_t handle = decode(bits).handle;
    checks_.pass(kCheckPrefetchQueue,
                 !delivered.empty() && delivered.front().cycle < cycle_ &&
                     delivered.front().handle == handle,
                 "port %d granted 0x%08x, engine %d was delivered %s0x%08x first", port, handle,
                 engine, delivered.empty() ? "nothing, " : "",
                 delivered.empty() ? 0 : delivered.front().handle);
    if (!delivered.empty()) delivered.pop_front();
  }

  if (request.opening && code == kRetry) totals_.opening_retries++;
  request.opening = false;

  // the port's side: retry, or queue the descriptor behind the payload write
  if (code == kRetry) {
    totals_.retries++;
    request.retry_at = cycle_ + kRetryWait;
    return;
  }
  request.retry_at = 0;
  if (code == kGrant) {
    totals_.grants++;
    Descriptor descriptor = decode(bits);
    uint32_t id = descriptor.handle & 0x7FFF;
    checks_.pass(kCheckGrantHeld, held_[id] == 0,
                 "buffer %u granted as 0x%08x while the consumer holds 0x%08x", id,
                 descriptor.handle, held_[id]);
    held_[id] = descriptor.handle;
  } else {
    totals_.drops++;
  }
  if (completion_valid) {
    PortDescriptor descriptor;
    descriptor.bits = bits;
    descriptor.grant = code == kGrant;
    uint64_t due = cycle_;
    if (code == kGrant) due += random_.below(personality_.payload_delay + 1);
    if (!state.descriptors.empty()) due = std::max(due, state.descriptors.back().due);
    descriptor.due = due;
    state.descriptors.push_back(descriptor);
  }
}

// Port down: the port stops taking frames, owes no descriptor, and then
// waits for the block to end its open messages.
void Soak::start_port_down(int port) {
  PortState& state = ports_[port];
  if (state.down != Down::kUp) return;
  state.down = Down::kStopping;
  config_pause_++;
  totals_.port_downs++;

  // a segment held for a retry is lost with the frame buffer
  state.request.retry_at = 0;

  // the frame in progress is lost to the receive reset, and its descriptor says so
  for (auto it = state.descriptors.rbegin(); it != state.descriptors.rend(); ++it) {
    if (!it->grant || it->due <= cycle_) continue;
    if (random_.chance(50)) {
      it->bits = (it->bits & ~7ull) | 3;
      lost_handles_.push_back(decode(it->bits).handle);
      model_.count(ref::kFrameLostCount);
    }
    break;
  }
}

void Soak::advance_port_down(int port) {
  Vsoak_top& top = *top_;
  PortState& state = ports_[port];
  switch (state.down) {
    case Down::kUp:
      return;
    // Window writes already queued must finish first, because a write that
    // moves a connection during the scan makes the abort depend on the order.
    case Down::kStopping:
      if (state.request.valid || state.request.waiting || !state.descriptors.empty() ||
          writes_queued_)
        return;
      state.down = Down::kDown;
      state.down_cycle = cycle_;
      return;
    case Down::kDown: {
      uint64_t waited = cycle_ - state.down_cycle;
      if (!top.abort_done[port] && waited <= kPortDownBound) return;
      checks_.pass(kCheckPortDownBound, top.abort_done[port],
                   "port %d abort_done %llu cycles after port_down", port,
                   static_cast<unsigned long long>(waited));
      for (int ring = 0; ring < kCompletionRings; ++ring)
        state.producers_at_abort[ring] = top.cq_producer[ring];
      state.down = Down::kAborted;
      return;
    }
    case Down::kAborted: {
      // read every entry written before abort_done, then no message of the port is open
      for (int ring = 0; ring < kCompletionRings; ++ring) {
        uint32_t index_mask = 2 * completion_size_[ring] - 1;
        if (rings_on_ && ((completion_consumer_[ring] - state.producers_at_abort[ring]) &
                          index_mask) >= completion_size_[ring])
          return;
      }
      int open = -1;
      for (int connection = 0; connection < kConnections && open < 0; ++connection) {
        const ref::Connection& record = model_.connection(connection);
        if (record.port == port && record.open) open = connection;
      }
      checks_.pass(kCheckScanComplete, open < 0,
                   "connection %d of port %d still has an open message after abort_done", open,
                   port);
      state.down = Down::kRising;
      state.down_cycle = cycle_;
      return;
    }
    case Down::kRising:
      if (top.abort_done[port] && cycle_ - state.down_cycle < 8) return;
      checks_.pass(kCheckAbortDone, !top.abort_done[port],
                   "port %d abort_done still high %llu cycles after port_down fell", port,
                   static_cast<unsigned long long>(cycle_ - state.down_cycle));
      for (int connection = 0; connection < kConnections; ++connection)
        if (model_.connection(connection).port == port) senders_[connection].open = false;
      state.down = Down::kUp;
      config_pause_--;
      return;
  }
}

// Model order

// Every operation on a connection record passes one engine pipeline in the
// order the engine took it, so the model takes them in that order too. A
// segment waits for its response, and a window write also waits until every
// engine has given up the operations it took before it, because the write is
// checked against the sum over all connections.
void Soak::resolve() {
  bool progress = true;
  while (progress) {
    progress = false;
    for (int engine = 0; engine < kEngines; ++engine) {
      while (!operations_[engine].empty() && resolvable(engine, operations_[engine].front())) {
        Operation operation = std::move(operations_[engine].front());
        operations_[engine].pop_front();
        apply(operation);
        progress = true;
      }
    }
  }
}

bool Soak::resolvable(int engine, const Operation& operation) const {
  switch (operation.kind) {
    case Operation::kSegment:
      return operation.answered;
    case Operation::kReturn:
    case Operation::kRead:
    case Operation::kReadClear:
    case Operation::kStep:
      return true;
    case Operation::kWrite:
      if (!operation.done) return false;
      for (int other = 0; other < kEngines; ++other)
        if (other != engine && !operations_[other].empty() &&
            operations_[other].front().issue < operation.issue)
          return false;
      return true;
  }
  return false;
}

void Soak::apply(Operation& operation) {
  switch (operation.kind) {
    case Operation::kSegment:
      resolve_segment(operation);
      break;
    case Operation::kReturn:
      model_check(kCheckCreditReturn, model_.credit_return(operation.connection));
      count_meeting(operation);
      count_clear_meeting(operation);
      break;
    case Operation::kRead:
    case Operation::kReadClear:
      if (operation.command) {
        const ref::Connection& record = model_.connection(operation.connection);
        Down down = ports_[record.port].down;
        operation.command->record = record;
        operation.command->scanning = down == Down::kDown || down == Down::kAborted;
        operation.command->resolved = true;
      }
      if (operation.kind == Operation::kReadClear) {
        model_.read_and_clear(operation.connection);
        count_clear_meeting(operation);
      }
      break;
    case Operation::kStep:
      model_.clear_high_water(operation.connection);
      count_meeting(operation);
      break;
    case Operation::kWrite:
      resolve_write(operation);
      break;
  }
}

void Soak::resolve_segment(Operation& operation) {
  const ref::Segment& segment = operation.segment;
  int connection = segment.connection;
  ref::Decision decision = model_.decide(operation.port, segment);
  bool accept = decision.kind == ref::Kind::kAccept;
  totals_.kinds[static_cast<int>(decision.kind)]++;
  checks_.pass(kCheckResponseCode,
               accept ? operation.code == kGrant || operation.code == kRetry
                      : operation.code == kDrop,
               "port %d connection %d %s %u: code %d, model says %s; record %s", operation.port,
               connection, segment.sync ? "sync" : "data", segment.sequence, operation.code,
               ref::kind_name(decision.kind), ref::describe(decision.before).c_str());

  Descriptor descriptor = decode(operation.completion);
  bool granted = accept && operation.code == kGrant;
  if (granted) {
    model_check(kCheckDoubleGrant, model_.grant(descriptor.handle, connection));
    count_meeting(operation);
  }
  std::vector<ref::Entry> entries = model_.commit(decision, segment, granted, descriptor.handle);

  // the descriptor that the port will hand back
  bool same = operation.completion_valid == !entries.empty();
  if (same && operation.completion_valid) {
    same = descriptor.ring == decision.before.consumer && descriptor.connection == connection &&
           descriptor.abort_previous == decision.abort_open && descriptor.has_entry == granted;
    if (granted)
      same = same && descriptor.length == segment.length && descriptor.first == segment.first &&
             descriptor.last == segment.last && descriptor.status == ref::kOk;
  }
  checks_.pass(kCheckResponseDescriptor, same,
               "port %d connection %d sequence %u (%s): descriptor valid %d ring %d abort %d "
               "entry %d handle 0x%08x length %d first %d last %d status %d, model: %zu entries, "
               "abort %d, ring %d",
               operation.port, connection, segment.sequence, ref::kind_name(decision.kind),
               operation.completion_valid, descriptor.ring, descriptor.abort_previous,
               descriptor.has_entry, descriptor.handle, descriptor.length, descriptor.first,
               descriptor.last, descriptor.status, entries.size(), decision.abort_open,
               decision.before.consumer);

  // entries the consumer must find, kept apart for each port because the
  // two ports hand back their descriptors independently
  for (const ref::Entry& entry : entries) {
    uint32_t key = static_cast<uint32_t>(entry.ring) << 13 | connection << 1 | operation.port;
    expected_[key].push_back({entry, serial_++});
  }

  // The sender hears of nothing but credit, so the stimulus moves it past
  // sequence numbers that the block has already passed.
  Sender& sender = senders_[connection];
  const ref::Connection& record = model_.connection(connection);
  if (ahead(record.expected, sender.next)) sender.next = record.expected;
  if (operation.code == kDrop && !segment.sync) sender.open = false;
}

void Soak::resolve_write(Operation& operation) {
  int connection = operation.connection;
  const ref::Config& config = operation.config;
  const ref::Connection& before = model_.connection(connection);
  uint32_t committed = before.committed();
  uint32_t increase = config.window > committed ? config.window - committed : 0;
  uint32_t sum = model_.window_sum();
  bool model_refuses = sum + increase > kWindowSumLimit;
  totals_.window_writes++;
  if (operation.refused == model_refuses) {
    model_.config_write(connection, config);
  } else if (operation.refused) {
    // The block checks against a sum that lags its changes by a few cycles,
    // and traffic only lowers the sum, so a refusal is right if a sum of
    // those cycles would refuse.
    uint32_t highest = sum;
    for (const auto& entry : sum_history_)
      if (entry.first + 8 >= operation.issue) highest = std::max(highest, entry.second);
    bool lagging = highest + increase > kWindowSumLimit;
    checks_.pass(kCheckWindowRefusal, lagging,
                 "connection %d window %u refused, sum %u (at most %u lately) + %u is within "
                 "the limit",
                 connection, config.window, sum, highest, increase);
    if (lagging) totals_.lagging_refusals++;
    model_.count(ref::kWindowRefused);
  } else {
    checks_.pass(kCheckWindowRefusal, false,
                 "connection %d window %u taken, sum %u + %u passes the limit", connection,
                 config.window, sum, increase);
  }
  if (operation.refused)
    expect(refusals_expected_, static_cast<uint32_t>(connection) << 16 | config.window, 0, 64);
  if (operation.command) {
    operation.command->refused = operation.refused;
    operation.command->record = before;
    operation.command->resolved = true;
  }
}

// A claim can reach its bank before the model has taken the grant, when the
// grant waits behind a slower engine, so it waits for the grant a while.
void Soak::take_claims() {
  for (size_t i = 0; i < claims_.size();) {
    const Claim& claim = claims_[i];
    const ref::Buffer& buffer = model_.buffer(claim.index * kBanks + claim.bank);
    bool granted = buffer.granted_pending && buffer.owner == claim.connection;
    if (!granted && cycle_ - claim.cycle < 40) {
      ++i;
      continue;
    }
    model_check(kCheckClaim, model_.claim(claim.bank, claim.index, claim.connection));
    claims_.erase(claims_.begin() + static_cast<long>(i));
  }
}

// Memory

void Soak::drive_memory() {
  Vsoak_top& top = *top_;
  if (cycle_ >= memory_stall_until_ && random_.chance(1, 3000))
    memory_stall_until_ =
        cycle_ + (random_.chance(20) ? random_.range(1000, 4000) : random_.range(50, 400));
  bool stalled = cycle_ < memory_stall_until_;
  top.memory_cmd_ready = !writing_ && !stalled && random_.chance(personality_.memory_ready);
  top.memory_write_ready = writing_ && random_.chance(personality_.write_ready);
  bool deliver = !read_words_.empty() && read_words_.front().first <= cycle_ && !hold_for_clear() &&
                 !hold_return();
  top.memory_read_valid = deliver;
  top.memory_read_data = deliver ? read_words_.front().second : random_.bits();
  top.memory_read_error = 0;
}

void Soak::take_memory_command() {
  Vsoak_top& top = *top_;

  // read data handed over this cycle
  if (top.memory_read_valid) {
    deliver_word(read_words_.front().second);
    read_words_.pop_front();
  }

  // write data of the command in progress
  if (writing_ && top.memory_write_valid && top.memory_write_ready) {
    memory_[write_address_ - kMemoryBase] = top.memory_write_data;
    write_address_++;
    if (--write_left_ == 0) writing_ = false;
  }

  if (!(top.memory_cmd_valid && top.memory_cmd_ready)) return;
  uint32_t address = top.memory_cmd_address;
  uint32_t length = top.memory_cmd_length;
  bool write = top.memory_cmd_write;
  bool legal = length >= 1 && length <= kPageWords && address % kPageWords + length <= kPageWords;

  // writes go to a completion ring, reads come from a return ring at its consumer index
  if (write) {
    uint32_t ring = (address - kCompletionBase) / kCompletionStride;
    legal = legal && address >= kCompletionBase && ring < kCompletionRings &&
            address + length <= kCompletionBase + ring * kCompletionStride +
                                    2 * (1u << top.cq_size_log2[ring]);
    checks_.pass(kCheckMemoryCommand, legal, "write of %u words at 0x%07x outside the rings",
                 length, address);
    writing_ = true;
    write_address_ = address;
    write_left_ = length;
    return;
  }
  uint32_t ring = (address - kReturnBase) / kReturnStride;
  legal = legal && address >= kReturnBase && ring < kReturnRings && rings_on_;
  if (legal) {
    uint32_t size = return_size_[ring];
    uint32_t index_mask = 2 * size - 1;
    uint32_t offset = address - (kReturnBase + ring * kReturnStride);
    uint32_t available = (return_doorbell_[ring] - return_consumer_[ring]) & index_mask;
    legal = offset == (return_consumer_[ring] & (size - 1)) && length <= available &&
            offset + length <= size;
    if (legal) return_consumer_[ring] = (return_consumer_[ring] + length) & index_mask;
  }
  checks_.pass(kCheckMemoryCommand, legal,
               "read of %u words at 0x%07x, return ring consumer %u producer %u", length, address,
               ring < kReturnRings ? return_consumer_[ring] : 0,
               ring < kReturnRings ? return_doorbell_[ring] : 0);
  uint64_t due = cycle_ + random_.range(6, 30);
  if (!read_words_.empty()) due = std::max(due, read_words_.back().first + 1);
  for (uint32_t word = 0; word < length; ++word) {
    uint32_t location = address + word - kMemoryBase;
    read_words_.push_back({due, location < kMemoryWords ? memory_[location] : 0});
    due += random_.chance(10) ? random_.range(2, 6) : 1;
  }
}

void Soak::deliver_word(uint32_t word) {
  words_delivered_++;
  if (word & 0x8000) {
    model_.malformed();
    words_taken_++;
    expect(rejects_expected_, word, 1u << 1, 20000);
  } else {
    dispatch_.push_back(word);
  }
}

// Rings

void Soak::consume_rings() {
  Vsoak_top& top = *top_;
  if (!rings_on_) return;
  for (int ring = 0; ring < kCompletionRings; ++ring) {
    if (!top.cq_ready[ring]) continue;
    uint32_t size = completion_size_[ring];
    uint32_t index_mask = 2 * size - 1;
    uint32_t producer = top.cq_producer[ring];
    checks_.pass(kCheckCompletionProducer,
                 top.cq_size_log2[ring] < 17 && (1u << top.cq_size_log2[ring]) == size &&
                     ((producer - completion_consumer_[ring]) & index_mask) <= size &&
                     ((producer - completion_producer_[ring]) & index_mask) <= size,
                 "ring %d producer %u after %u, consumer %u, size %u", ring, producer,
                 completion_producer_[ring], completion_consumer_[ring], size);
    completion_producer_[ring] = producer;
    if (((producer - completion_consumer_[ring]) & index_mask) == size) totals_.completion_full++;

    // the consumer falls behind now and then, so the ring fills
    if (cycle_ < consumer_stall_until_[ring]) continue;
    if (random_.chance(personality_.consumer_stall, 10000))
      consumer_stall_until_[ring] =
          cycle_ + (random_.chance(25) ? random_.range(4000, 12000) : random_.range(100, 3000));
    for (int count = 0; count < 4 && completion_consumer_[ring] != producer; ++count) {
      uint32_t index = completion_consumer_[ring];
      uint32_t location = kCompletionBase + ring * kCompletionStride + 2 * (index & (size - 1));
      take_entry(ring, memory_[location - kMemoryBase], memory_[location + 1 - kMemoryBase],
                 index);
      completion_consumer_[ring] = (index + 1) & index_mask;
    }
  }
}

void Soak::take_entry(int ring, uint32_t handle, uint32_t word, uint32_t index) {
  uint32_t size = completion_size_[ring];
  bool phase = word >> 31;
  int status = static_cast<int>(word >> 25 & 7);
  int connection = static_cast<int>(word & 0xFFF);
  uint32_t length = word >> 12 & 0x7FF;
  bool first = word >> 23 & 1;
  bool last = word >> 24 & 1;
  checks_.pass(kCheckEntryPhase, phase == ((index & size) == 0) && (word >> 28 & 7) == 0,
               "ring %d entry %u word 0x%08x, phase %d expected", ring, index, word,
               (index & size) == 0);

  // a port-down entry ends the open message of a connection bound to a port that is down
  if (status == ref::kPortDown) {
    int port = model_.connection(connection).port;
    Down down = ports_[port].down;
    if (down != Down::kDown && down != Down::kAborted) port = -1;
    bool taken = handle == 0 && port >= 0 && model_.port_abort(connection, port);
    std::string error = model_.error();
    checks_.pass(kCheckPortAbort, taken, "ring %d port-down entry of connection %d, handle "
                 "0x%08x: %s", ring, connection, handle,
                 port < 0 ? "its port is up" : error.c_str());
    return;
  }

  // take the oldest matching entry at the head of either port's queue
  std::deque<Expected>* best = nullptr;
  uint32_t best_key = 0;
  for (int port = 0; port < kPorts; ++port) {
    uint32_t key = static_cast<uint32_t>(ring) << 13 | connection << 1 | port;
    auto found = expected_.find(key);
    if (found == expected_.end() || found->second.empty()) continue;
    const Expected& head = found->second.front();
    const ref::Entry& entry = head.entry;
    bool lost = status == ref::kFrameLost && entry.status == ref::kOk &&
                std::find(lost_handles_.begin(), lost_handles_.end(), handle) !=
                    lost_handles_.end();
    bool same = (entry.status == status || lost) && entry.handle == handle;
    if (same && status != ref::kMessageAborted)
      same = entry.length == length && entry.first == first && entry.last == last;
    if (same && (!best || head.serial < best->front().serial)) {
      best = &found->second;
      best_key = key;
    }
  }
  if (!checks_.pass(kCheckEntryMatch, best != nullptr,
                    "ring %d entry %u: handle 0x%08x connection %d status %d length %u first %d "
                    "last %d matches no expected entry",
                    ring, index, handle, connection, status, length, first, last))
    return;
  best->pop_front();
  if (best->empty()) expected_.erase(best_key);
  if (status == ref::kFrameLost)
    lost_handles_.erase(std::find(lost_handles_.begin(), lost_handles_.end(), handle));

  // hold the buffer for a while, then return it
  if (status == ref::kOk || status == ref::kFrameLost) {
    Held held;
    held.due = cycle_ + personality_.hold_minimum + random_.below(personality_.hold_span + 1);
    held.order = serial_++;
    held.handle = handle;
    pools_[ring < 2 ? ring : 2].push(held);
  }
}

void Soak::push_return(int ring, uint32_t handle) {
  uint32_t size = return_size_[ring];
  uint32_t location =
      kReturnBase + ring * kReturnStride + (return_producer_[ring] & (size - 1)) - kMemoryBase;
  memory_[location] = handle;
  return_producer_[ring] = (return_producer_[ring] + 1) & (2 * size - 1);
}

uint32_t Soak::pick_stale() {
  // an older generation of a buffer in flight is rejected as stale, not as not granted
  if (random_.chance(30)) {
    for (int attempt = 0; attempt < 16; ++attempt) {
      uint32_t handle = held_[random_.below(kBuffers)];
      if (handle) return handle - ((1 + random_.below(3)) << 16);
    }
  }
  bool old = !before_reset_.empty() && (returned_.empty() || random_.chance(40));
  if (old) return before_reset_[random_.below(static_cast<uint32_t>(before_reset_.size()))];
  if (returned_.empty()) return 0;
  return returned_[random_.below(static_cast<uint32_t>(returned_.size()))];
}

void Soak::write_returns() {
  if (!rings_on_ || !block_ready_) return;
  for (int ring = 0; ring < kReturnRings; ++ring) {
    uint32_t size = return_size_[ring];
    uint32_t index_mask = 2 * size - 1;
    auto room = [&] { return ((return_producer_[ring] - return_consumer_[ring]) & index_mask) < size; };
    if (!pools_[ring].empty() && pools_[ring].top().due <= cycle_ && !room()) totals_.return_full++;
    for (int count = 0; count < 4 && !pools_[ring].empty() && room(); ++count) {
      Held held = pools_[ring].top();
      if (held.due > cycle_ && !release_all_) break;
      pools_[ring].pop();
      push_return(ring, held.handle);
      if (held.copy) continue;

      uint32_t id = held.handle & 0x7FFF;
      if (held_[id] == held.handle) held_[id] = 0;
      totals_.returns_written++;
      if (returned_.size() < 65536) returned_.push_back(held.handle);
      else returned_[random_.below(65536)] = held.handle;
      if (!injecting_) continue;

      // duplicates, stale and malformed handles ride along with real returns
      if (random_.chance(personality_.duplicate, 1024)) {
        Held copy = held;
        copy.copy = true;
        copy.due = cycle_ + (random_.chance(50) ? 0 : random_.below(200));
        copy.order = serial_++;
        pools_[ring].push(copy);
        totals_.duplicates++;
      }
      if (random_.chance(personality_.stale, 1024) && room()) {
        uint32_t stale = pick_stale();
        if (stale && held_[stale & 0x7FFF] != stale) {
          push_return(ring, stale);
          totals_.stale++;
        }
      }
      if (random_.chance(personality_.malformed, 1024) && room()) {
        push_return(ring, random_.chance(50) ? held.handle | 0x8000 : random_.bits() | 0x8000);
        totals_.malformed++;
      }
      if (random_.chance(personality_.garbage, 1024) && room()) {
        uint32_t garbage = random_.bits() & ~0x8000u;
        const ref::Buffer& buffer = model_.buffer(garbage & 0x7FFF);
        if (held_[garbage & 0x7FFF] == garbage ||
            (buffer.state != ref::kFree && buffer.generation == garbage >> 16))
          garbage ^= 0x10000;
        push_return(ring, garbage);
        totals_.garbage++;
      }
    }
  }
}

// Registers

void Soak::apb_push(ApbOperation operation, bool urgent) {
  (urgent ? apb_urgent_ : apb_normal_).push_back(std::move(operation));
}

void Soak::apb_write(uint16_t address, uint32_t data, bool urgent, std::function<void()> after,
                     bool front) {
  ApbOperation operation;
  operation.write = true;
  operation.address = address;
  operation.data = data;
  operation.done = [this, after, address](uint32_t) {
    checks_.pass(kCheckStatus, !top_->apb_pslverr, "APB write of 0x%03x answered with an error",
                 address);
    if (after) after();
    return true;
  };
  if (front) apb_urgent_.push_front(std::move(operation));
  else apb_push(std::move(operation), urgent);
}

void Soak::apb_read(uint16_t address, std::function<bool(uint32_t)> done, bool urgent,
                    bool front) {
  ApbOperation operation;
  operation.address = address;
  operation.done = [this, done, address](uint32_t value) {
    checks_.pass(kCheckStatus, !top_->apb_pslverr, "APB read of 0x%03x answered with an error",
                 address);
    return done(value);
  };
  if (front) apb_urgent_.push_front(std::move(operation));
  else apb_push(std::move(operation), urgent);
}

void Soak::config_connection(int connection, const ref::Config& config, bool traffic) {
  auto command = std::make_shared<Command>();
  command->write = true;
  command->connection = connection;
  command->config = config;
  command->traffic = traffic;
  apb_write(kRegisterConnIndex, static_cast<uint32_t>(connection));
  apb_write(kRegisterConnConfig, static_cast<uint32_t>(config.enable) | config.port << 1 |
                                     config.consumer << 2 |
                                     static_cast<uint32_t>(config.window) << 16);
  writes_queued_++;
  apb_write(kRegisterConnCommand, 1, false, [this, command] { command_ = command; });
  apb_read(kRegisterConnCommand, [this, command](uint32_t value) {
    if (value >> 31) return false;
    writes_queued_--;
    command->state[0] = value;
    if (command->resolved) check_record(*command, false);
    else deferred_.push_back({cycle_ + 64, command});
    return true;
  });
}

void Soak::read_connection(int connection, bool drained, bool clear, bool steered) {
  auto command = std::make_shared<Command>();
  command->connection = connection;
  command->clear = clear;
  command->traffic = !drained;
  (clear ? totals_.read_clears : totals_.connection_reads)++;
  apb_write(kRegisterConnIndex, static_cast<uint32_t>(connection));
  if (steered)
    apb_normal_.back().ready = [this, command](ApbOperation& operation) {
      return place_read_clear(operation, *command);
    };
  apb_write(kRegisterConnCommand, clear ? 3 : 2, false, [this, command] { command_ = command; });
  if (steered) apb_normal_.back().ready = [this](ApbOperation&) { return time_read_clear(); };
  apb_read(kRegisterConnCommand, [](uint32_t value) { return (value >> 31) == 0; });
  for (int word = 0; word < kStateWords; ++word) {
    apb_read(kRegisterConnState0 + 4 * word, [this, command, word, drained](uint32_t value) {
      command->state[word] = value;
      if (word < kStateWords - 1) return true;
      if (command->resolved) check_record(*command, drained);
      else deferred_.push_back({cycle_ + 64, command});
      return true;
    });
  }
}

// A connection with a segment at a port, or any connection
int Soak::busy_connection() {
  const Request& request = ports_[random_.below(kPorts)].request;
  if ((request.valid || request.waiting) && random_.chance(60)) return request.segment.connection;
  return static_cast<int>(random_.below(kConnections));
}

// A connection of this port with credit whose buffer waits among the returns
// read from memory, so its credit return reaches the engine soon
int Soak::returning_connection(int port) {
  int checked = 0;
  for (uint32_t handle : dispatch_) {
    if (++checked > 64) break;
    if (!granted_now(handle)) continue;
    int connection = model_.buffer(handle & 0x7FFF).owner;
    const ref::Connection& record = model_.connection(connection);
    const Sender& sender = senders_[connection];
    bool credit = wrap(sender.limit - sender.next) != 0 && ahead(sender.limit, sender.next);
    if (record.enable && record.port == port && credit) return connection;
  }
  return -1;
}

// A connection that takes a few segments in a row while it has credit, or -1
int Soak::burst(int port) {
  PortState& state = ports_[port];
  if (state.burst_left == 0) return -1;
  state.burst_left--;
  const Sender& sender = senders_[state.burst_connection];
  const ref::Connection& record = model_.connection(state.burst_connection);
  bool credit = wrap(sender.limit - sender.next) != 0 && ahead(sender.limit, sender.next);
  return record.enable && record.port == port && credit ? state.burst_connection : -1;
}

// Hold a new segment and let it go a few cycles around the write of a
// command on its connection, so that the two enter the engine within a cycle
// or two of each other in either order.
void Soak::hold(int port) {
  PortState& state = ports_[port];
  Request& request = state.request;
  bool clear = state.collision == 2;
  state.collision = 0;
  request.held = true;
  request.release_at = ~0ull;
  totals_.collisions++;
  apb_read(kRegisterId, [this, port](uint32_t) {
    Request& held = ports_[port].request;
    if (held.held) held.release_at = cycle_ + random_.below(9);
    return true;
  });
  read_connection(request.segment.connection, false, clear);
}

// Hold a new segment for a record a little ahead of the walk of its engine,
// to be let go as the walk comes near
bool Soak::steer_segment(int port, Request& request) {
  for (int attempt = 0; attempt < 8; ++attempt) {
    int engine = static_cast<int>(random_.below(kEngines));
    int record = walk_.steps[engine] + static_cast<int>(random_.range(2, 24));
    if (record >= kEngineRecords) continue;
    int connection = record * kEngines + engine;
    const ref::Connection& model = model_.connection(connection);
    const Sender& sender = senders_[connection];
    bool credit = wrap(sender.limit - sender.next) != 0 && ahead(sender.limit, sender.next);
    if (!model.enable || model.port != port || !credit || !make_segment(port, request, connection))
      continue;
    request.held = true;
    request.release_at = ~0ull;
    request.steer = {engine, record, static_cast<int>(random_.range(0, 12)) - 4, cycle_};
    return true;
  }
  return false;
}

// Keep the next return word in memory while the walk of its engine is still
// short of its record. Words are read in ring order, so the words behind it
// wait too, never for long.
bool Soak::hold_return() {
  Steer& held = steer_return_;
  if (steer_word_ != words_delivered_) {
    steer_word_ = words_delivered_;
    held = Steer();
    uint32_t handle = read_words_.front().second;
    if (!walk_.running || walk_.idle || (handle & 0x8000)) return false;
    if (clear_steer_.word == words_delivered_) return false;
    if (!granted_now(handle)) return false;
    const ref::Buffer& buffer = model_.buffer(handle & 0x7FFF);
    int engine = buffer.owner % kEngines;
    int record = buffer.owner / kEngines;
    int distance = record - walk_.steps[engine];
    if (distance < 2 || distance > 128) return false;
    held = {engine, record, static_cast<int>(random_.range(0, 30)) - 2, cycle_};
    totals_.steered_returns++;
  }
  if (held.engine < 0) return false;
  if (!steer_due(held)) return true;
  held = Steer();
  return false;
}

// A steered operation goes once the walk of its engine is within lead records
// of its record or, with a negative lead, that many cycles after the step on
// the record. It goes anyway when the walk stops or stalls.
bool Soak::steer_due(const Steer& steer) const {
  int front = walk_.steps[steer.engine];
  if (!walk_.running || cycle_ > steer.since + 2000 || front > steer.record + kMeetingSpan) return true;
  if (steer.lead >= 0) return front + steer.lead >= steer.record;
  return front > steer.record &&
         cycle_ >= walk_.last_step[steer.engine] + static_cast<uint64_t>(-steer.lead - 1);
}

// Count the steps that meet a grant or a return of their record, in the
// model's order, which is the order in which the engine issued them
void Soak::count_meeting(const Operation& operation) {
  int connection = operation.connection;
  auto spacing = [&](uint64_t earlier) {
    uint64_t cycles = operation.issue - earlier;
    return earlier && cycles <= kMeetingSpan ? static_cast<int>(cycles) : -1;
  };
  int cycles = -1;
  switch (operation.kind) {
    case Operation::kStep:
      if ((cycles = spacing(met_grant_[connection])) >= 0) totals_.meetings[kGrantStep][cycles]++;
      if ((cycles = spacing(met_return_[connection])) >= 0) totals_.meetings[kReturnStep][cycles]++;
      met_step_[connection] = operation.issue;
      break;
    case Operation::kReturn:
      if ((cycles = spacing(met_step_[connection])) >= 0) totals_.meetings[kStepReturn][cycles]++;
      met_return_[connection] = operation.issue;
      break;
    default:
      if ((cycles = spacing(met_step_[connection])) >= 0) totals_.meetings[kStepGrant][cycles]++;
      met_grant_[connection] = operation.issue;
      break;
  }

  // read the record soon after an operation close behind a step, which must
  // keep the step's clear
  if (operation.kind != Operation::kStep && cycles >= 1 && cycles <= 3 && traffic_)
    later_reads_.push_back({cycle_ + random_.range(20, 600), connection});
}

// Queue a read-and-clear whose connection is chosen at the APB head, from
// the return word then due at the memory port
void Soak::steer_read_clear() {
  clear_steer_ = ClearSteer();
  clear_steer_.queued = true;
  read_connection(0, false, true, true);
}

// Hold a return word of a buffer in flight and read and clear its owner. With
// no such word for a while, the command goes to any connection unsteered.
bool Soak::place_read_clear(ApbOperation& operation, Command& command) {
  ClearSteer& steer = clear_steer_;
  if (!steer.since) {
    steer.since = cycle_;
    steer.spacing =
        static_cast<int>(random_.range(0, kClearLatest - kClearEarliest)) + kClearEarliest;
  }

  // A return that moves the limit queues its connection, and the credit pop
  // then usually takes the engine slot four cycles after the return. For a
  // command due three to five cycles after the return, a word is taken first
  // from a port whose credit output is stalled, because the engine's pops of
  // that port then wait behind a full credit register.
  int connection = -1;
  bool walk_holds = steer_word_ == words_delivered_ && steer_return_.engine >= 0;
  if (!read_words_.empty() && read_words_.front().first <= cycle_ && !walk_holds) {
    uint32_t handle = read_words_.front().second;
    const ref::Buffer& buffer = model_.buffer(handle & 0x7FFF);
    bool accepted = !(handle & 0x8000) && granted_now(handle) &&
                    std::find(dispatch_.begin(), dispatch_.end(), handle) == dispatch_.end();
    bool pops = steer.spacing >= 3 && steer.spacing <= 5 && cycle_ < steer.since + 300;
    if (accepted && pops) {
      const PortState& port = ports_[model_.connection(buffer.owner).port];
      accepted = cycle_ + 50 < port.credit_stall_until;
    }
    if (accepted) connection = buffer.owner;
  }
  if (connection >= 0) {
    steer.word = words_delivered_;
    totals_.steered_clears++;
    later_reads_.push_back({cycle_ + random_.range(20, 600), connection});
  } else if (cycle_ < steer.since + kClearSearchLimit) {
    return false;
  } else {
    connection = busy_connection();
  }
  command.connection = connection;
  operation.data = static_cast<uint32_t>(connection);
  return true;
}

// Once the command write reaches the APB head, let the word and the write go
// so that the engine issues the two the drawn spacing apart
bool Soak::time_read_clear() {
  ClearSteer& steer = clear_steer_;
  if (steer.word != ~0ull && !steer.timed) {
    steer.timed = true;
    int lead = steer.spacing + kReturnLatency - kCommandLatency;
    steer.word_at = cycle_ + static_cast<uint64_t>(std::max(0, -lead));
    steer.command_at = cycle_ + static_cast<uint64_t>(std::max(0, lead));
  }
  if (cycle_ < steer.command_at) return false;
  steer.queued = false;
  return true;
}

// The held word goes at its time, or after 2,000 cycles if the command is
// kept back behind other accesses
bool Soak::hold_for_clear() {
  const ClearSteer& steer = clear_steer_;
  return steer.word == words_delivered_ && cycle_ < steer.word_at && cycle_ < steer.since + 2000;
}

// Print the meetings of one order by spacing. Every spacing from 1 to 6
// cycles must have come up, and 0 cannot occur.
void Soak::report_meetings(Check check, const char* name,
                           const uint64_t (&bins)[kMeetingSpan + 1]) {
  std::printf("high-water meetings, %s by 0 to %d cycles:", name, kMeetingSpan);
  for (int cycles = 0; cycles <= kMeetingSpan; ++cycles)
    std::printf(" %llu", static_cast<unsigned long long>(bins[cycles]));
  std::printf("\n");
  checks_.pass(check, bins[0] == 0, "%s in one cycle", name);
  for (int cycles = 1; cycles <= kMeetingSpan; ++cycles)
    checks_.pass(check, bins[cycles] > 0, "no %s by %d cycles", name, cycles);
}

// The handle names the current grant of its buffer
bool Soak::granted_now(uint32_t handle) const {
  const ref::Buffer& buffer = model_.buffer(handle & 0x7FFF);
  return buffer.state == ref::kGranted && buffer.generation == handle >> 16;
}

// Count the read-and-clears that meet a credit return of their connection,
// in the engine's issue order
void Soak::count_clear_meeting(const Operation& operation) {
  int connection = operation.connection;
  bool clear = operation.kind == Operation::kReadClear;
  uint64_t earlier = clear ? met_return_[connection] : met_read_clear_[connection];
  uint64_t cycles = operation.issue - earlier;
  if (earlier && cycles <= kMeetingSpan)
    totals_.clear_meetings[clear ? kReturnClear : kClearReturn][cycles]++;
  if (clear) met_read_clear_[connection] = operation.issue;
}

// Write HIGH_WATER_CLEAR and read STATUS as the very next access. A write
// without bit 0 starts nothing.
void Soak::start_clear(bool idle) {
  bool starts = idle || random_.chance(90);
  uint32_t value = (random_.bits() & ~1u) | (starts ? 1u : 0u);
  clear_queued_ = true;
  apb_write(kRegisterHighWaterClear, value, true, [this, starts, idle] {
    if (starts) {
      walk_ = Walk();
      walk_.running = true;
      walk_.idle = idle;
      walk_.started = cycle_;
      totals_.clears++;
    } else {
      totals_.clear_writes_zero++;
    }
    poll_clear(true);
  });
}

void Soak::poll_clear(bool first) {
  clear_queued_ = true;
  apb_read(kRegisterStatus, [this, first](uint32_t value) {
    clear_queued_ = false;
    take_status(value, first);
    return true;
  }, true, first);
}

// STATUS bit 1 is set from the first access after the write until every
// engine has issued its last step and that step has left the decide stage.
void Soak::take_status(uint32_t value, bool first) {
  bool clearing = value & kStatusClearing;
  uint64_t sampled = cycle_ - 1;  // read data is taken in the setup cycle
  if (!walk_.running) {
    checks_.pass(kCheckClearStatus, !clearing, "STATUS 0x%x with no high-water clear running",
                 value);
    return;
  }

  int finished = walk_.finished();
  bool busy = finished < kEngines || sampled <= walk_.last() + kClearSettle;
  if (first) {
    checks_.pass(kCheckClearStatus, clearing,
                 "STATUS 0x%x at the first access after the HIGH_WATER_CLEAR write", value);
  } else if (finished < kEngines) {
    int engine = 0;
    while (walk_.steps[engine] == kEngineRecords) ++engine;
    checks_.pass(kCheckClearStatus, clearing,
                 "STATUS 0x%x while engine %d has issued %d of its %d steps", value, engine,
                 walk_.steps[engine], kEngineRecords);
  } else {
    checks_.pass(kCheckClearStatus, clearing == busy,
                 "STATUS 0x%x %llu cycles after the last step of every engine", value,
                 static_cast<unsigned long long>(sampled - walk_.last()));
  }
  if (!clearing && finished == kEngines) {
    walk_.running = false;

    // with nothing else to issue, each engine steps in consecutive cycles
    if (walk_.idle) {
      for (int index = 0; index < kEngines; ++index)
        checks_.pass(kCheckClearIdle,
                     walk_.first_step[index] == walk_.started + kClearStart &&
                         walk_.last_step[index] - walk_.first_step[index] == kEngineRecords - 1,
                     "engine %d of the idle block stepped from %llu to %llu cycles after the "
                     "write",
                     index,
                     static_cast<unsigned long long>(walk_.first_step[index] - walk_.started),
                     static_cast<unsigned long long>(walk_.last_step[index] - walk_.started));
    }
    return;
  }

  // Poll again. The idle block is polled every other cycle near its end, so
  // that the fall of the busy bit is timed to the cycle.
  int fewest = *std::min_element(std::begin(walk_.steps), std::end(walk_.steps));
  if (!walk_.idle) walk_.next_poll = cycle_ + random_.range(1, 400);
  else if (fewest >= kEngineRecords - 8) walk_.next_poll = cycle_;
  else walk_.next_poll = cycle_ + random_.below(16);

  // write the clear again now and then, which must be ignored
  if (!walk_.idle && fewest < kEngineRecords / 2 && random_.chance(15)) {
    totals_.clears_ignored++;
    apb_write(kRegisterHighWaterClear, random_.bits() | 1u, true, nullptr, true);
  }
}

// A step clears records in order, one a slot, in a slot that no other source
// took and never in the empty slot behind a configuration write.
void Soak::take_step(int engine, bool issued_other) {
  int address = top_->tap_walk_address[engine];
  int& steps = walk_.steps[engine];
  bool expected = walk_.running && steps < kEngineRecords;
  totals_.steps++;
  char wanted[48];
  if (expected) std::snprintf(wanted, sizeof wanted, "record %d", steps);
  else std::snprintf(wanted, sizeof wanted, "no step %s",
                     walk_.running ? "after record 1023" : "with no clear running");
  checks_.pass(kCheckClearStep, expected && address == steps,
               "engine %d stepped record %d, expected %s", engine, address, wanted);
  checks_.pass(kCheckClearStep, !issued_other && write_issue_[engine] + 1 != cycle_,
               "engine %d stepped record %d in a slot %s", engine, address,
               issued_other ? "that another operation took" : "behind a configuration write");
  if (expected) {
    if (steps == 0) walk_.first_step[engine] = cycle_;
    walk_.last_step[engine] = cycle_;
    steps++;
  }

  Operation operation;
  operation.kind = Operation::kStep;
  operation.issue = cycle_;
  operation.connection = address * kEngines + engine;
  operations_[engine].push_back(operation);
  uint64_t segment = segment_issue_[operation.connection];
  if (segment && segment + 2 >= cycle_) totals_.step_meets++;
  step_issue_[operation.connection] = cycle_;
}

// Count how closely reads and read-and-clears follow or precede a segment of
// their connection, and steps a segment.
void Soak::count_spacing(int connection, bool segment) {
  uint64_t& own = segment ? segment_issue_[connection] : command_issue_[connection];
  uint64_t other = segment ? command_issue_[connection] : segment_issue_[connection];
  own = cycle_;
  if (other && other + 3 >= cycle_)
    (segment ? totals_.command_before : totals_.command_after)[cycle_ - other]++;
  uint64_t returned = return_issue_[connection];
  if (segment && returned && returned + 3 >= cycle_) totals_.return_after[cycle_ - returned]++;
  uint64_t step = step_issue_[connection];
  if (segment && step && step + 2 >= cycle_) totals_.step_meets++;
}

void Soak::check_record(const Command& command, bool drained) {
  int connection = command.connection;
  if (!checks_.pass(kCheckEngineOrder, command.resolved,
                    "command on connection %d never reached the model", connection))
    return;
  if (command.write) {
    bool refused = command.state[0] >> 1 & 1;
    checks_.pass(kCheckWindowRefusal, refused == command.refused,
                 "connection %d CONN_COMMAND shows refused %d, the write was %s", connection,
                 refused, command.refused ? "refused" : "taken");
    return;
  }

  // the record as the register file shows it
  ref::Connection seen;
  seen.expected = static_cast<uint16_t>(command.state[0]);
  seen.limit = static_cast<uint16_t>(command.state[0] >> 16);
  seen.outstanding = static_cast<uint16_t>(command.state[1] & kWindowMax);
  seen.window = static_cast<uint16_t>(command.state[1] >> 16 & kWindowMax);
  seen.enable = command.state[2] & 1;
  seen.port = command.state[2] >> 1 & 1;
  seen.consumer = command.state[2] >> 2 & 3;
  seen.open = command.state[2] >> 4 & 1;
  seen.pending = command.state[2] >> 5 & 1;
  seen.message = static_cast<uint16_t>(command.state[2] >> 16 & 0xFFF);
  seen.next_index = static_cast<uint16_t>(command.state[3] & 0xFFF);
  seen.high_water = static_cast<uint16_t>(command.state[4] & kWindowMax);

  // the high-water mark on its own, then the rest of the record
  ref::Connection expected = command.record;
  checks_.pass(command.clear ? kCheckHighWaterClear : kCheckHighWaterRead,
               seen.high_water == expected.high_water,
               "connection %d %s shows H %u, model H %u (O %u)", connection,
               command.clear ? "read-and-clear" : "read", seen.high_water, expected.high_water,
               expected.outstanding);
  seen.high_water = expected.high_water;

  // Pending follows the sweep under traffic, so it is compared only once
  // drained. The model closes a message of a port that is down when its
  // port-down entry is read, and the engine when it scans the record.
  if (!drained) seen.pending = expected.pending;
  if (!drained && command.scanning) seen.open = expected.open;
  checks_.pass(drained ? kCheckRecordDrain : kCheckRecordTraffic, seen == expected,
               "connection %d reads %s, model %s", connection, ref::describe(seen).c_str(),
               ref::describe(expected).c_str());
  if (!drained) return;

  // every credit is back in its window and the sender knows the limit
  checks_.pass(kCheckCreditBack,
               seen.outstanding == 0 && wrap(seen.limit - seen.expected) >= seen.window,
               "connection %d drained with O %u, L - E %u, W %u", connection, seen.outstanding,
               wrap(seen.limit - seen.expected), seen.window);
  checks_.pass(kCheckSenderLimit, senders_[connection].limit == seen.limit,
               "connection %d sender limit %u, block limit %u", connection,
               senders_[connection].limit, seen.limit);
}

void Soak::random_config() {
  int connection = static_cast<int>(random_.below(kConnections));
  const ref::Connection& record = model_.connection(connection);
  ref::Config config;
  config.enable = record.enable;
  config.port = record.port;
  config.consumer = record.consumer;
  config.window = record.window;
  switch (random_.below(10)) {
    case 0:
    case 1:
    case 2:
      config.window = static_cast<uint16_t>(random_.below(record.window + 1u));
      break;
    case 3:
    case 4:
    case 5:
      config.window = static_cast<uint16_t>(std::min<uint32_t>(kWindowMax, record.window + random_.range(1, 24)));
      break;
    case 6:
      config.window = static_cast<uint16_t>(random_.range(100, kWindowMax));
      break;
    case 7:
      config.enable = !record.enable;
      if (config.enable && config.window == 0) config.window = static_cast<uint16_t>(random_.range(1, 12));
      break;
    case 8:
      config.enable = false;
      config.window = 0;
      break;
    default:
      if (random_.chance(50)) config.port = 1 - record.port;
      else config.consumer = static_cast<int>(random_.below(kCompletionRings));
      break;
  }
  config_connection(connection, config, true);
}

void Soak::snapshot(bool drained) {
  auto low = std::make_shared<uint32_t>(0);
  auto high = std::make_shared<uint32_t>(0);
  auto free_total = std::make_shared<uint32_t>(0);
  totals_.snapshots++;
  // The banks count a claim when they write it, and the model only once the
  // grant is resolved, which can take a few more cycles.
  apb_write(kRegisterSnapshot, 1, false, [this, low, high] {
    *low = kBuffers;
    *high = 0;
    for (const auto& entry : free_history_) {
      *low = std::min(*low, entry.second);
      *high = std::max(*high, entry.second);
    }
    *low -= kClaimsInFlight;
  });
  apb_read(kRegisterFreeTotal, [free_total](uint32_t value) {
    *free_total = value;
    return true;
  });
  apb_read(kRegisterInflightTotal, [this, low, high, free_total, drained](uint32_t value) {
    checks_.pass(kCheckSnapshotSum, *free_total + value == kBuffers,
                 "FREE_TOTAL %u + INFLIGHT_TOTAL %u", *free_total, value);
    if (drained)
      checks_.pass(kCheckSnapshotFree, *free_total == model_.free_total() && value == 0,
                   "drained FREE_TOTAL %u INFLIGHT_TOTAL %u, model free %u", *free_total, value,
                   model_.free_total());
    else
      checks_.pass(kCheckSnapshotFree, *free_total >= *low && *free_total <= *high,
                   "FREE_TOTAL %u, model free %u to %u around the snapshot", *free_total, *low,
                   *high);
    return true;
  });
}

void Soak::read_counters() {
  for (int counter = 0; counter < ref::kCounterCount; ++counter) {
    apb_read(kRegisterCounters + 4 * counter, [this, counter](uint32_t value) {
      uint32_t expected = static_cast<uint32_t>(model_.counter(counter));
      checks_.pass(kCheckCounter, value == expected, "%s reads %u, model %u",
                   ref::counter_name(counter), value, expected);
      return true;
    });
  }
}

// Events at the block's outputs

void Soak::expect(std::vector<Pending>& list, uint32_t key, uint32_t reasons, uint64_t within) {
  if (!kEvents) return;
  std::vector<Pending>& seen = &list == &rejects_expected_ ? rejects_seen_ : refusals_seen_;
  for (size_t i = 0; i < seen.size(); ++i) {
    if (seen[i].key == key && (reasons == 0 || (reasons & seen[i].reason))) {
      seen.erase(seen.begin() + static_cast<long>(i));
      return;
    }
  }
  list.push_back({key, reasons, cycle_ + within});
}

void Soak::match(std::vector<Pending>& expected, std::vector<Pending>& seen, uint32_t key,
                 uint32_t reason, Check check, const char* what) {
  for (size_t i = 0; i < expected.size(); ++i) {
    if (expected[i].key == key && (reason == 0 || (expected[i].reason >> reason & 1))) {
      expected.erase(expected.begin() + static_cast<long>(i));
      checks_.pass(check, true, "%s", what);
      return;
    }
  }
  seen.push_back({key, reason ? 1u << reason : 0, cycle_ + 64});
}

void Soak::expire(std::vector<Pending>& list, Check check, const char* what) {
  for (size_t i = 0; i < list.size();) {
    if (list[i].deadline >= cycle_) {
      ++i;
      continue;
    }
    checks_.pass(check, false, "%s: key 0x%08x reasons 0x%x", what, list[i].key, list[i].reason);
    list.erase(list.begin() + static_cast<long>(i));
  }
}

// Name the first thing still in flight, or nothing once the block is quiet.
std::string Soak::unsettled() const {
  char text[160];
  for (int port = 0; port < kPorts; ++port) {
    const PortState& state = ports_[port];
    if (state.down != Down::kUp) {
      std::snprintf(text, sizeof text, "port %d is down", port);
      return text;
    }
    if (state.request.valid || state.request.waiting || state.request.retry_at ||
        state.request.held || !state.descriptors.empty()) {
      std::snprintf(text, sizeof text, "port %d request %d/%d, retry %d, held %d, %zu descriptors",
                    port, state.request.valid, state.request.waiting, state.request.retry_at != 0,
                    state.request.held, state.descriptors.size());
      return text;
    }
  }
  if (walk_.running || clear_queued_) {
    std::snprintf(text, sizeof text, "high-water clear at steps %d, %d, %d and %d",
                  walk_.steps[0], walk_.steps[1], walk_.steps[2], walk_.steps[3]);
    return text;
  }
  for (int ring = 0; ring < kReturnRings; ++ring) {
    if (!pools_[ring].empty() || return_doorbell_[ring] != return_producer_[ring] ||
        return_consumer_[ring] != return_producer_[ring]) {
      std::snprintf(text, sizeof text, "return ring %d: %zu held, producer %u doorbell %u "
                    "consumer %u", ring, pools_[ring].size(), return_producer_[ring],
                    return_doorbell_[ring], return_consumer_[ring]);
      return text;
    }
  }
  for (int ring = 0; ring < kCompletionRings; ++ring) {
    if (completion_consumer_[ring] != top_->cq_producer[ring] ||
        completion_reported_[ring] != completion_consumer_[ring]) {
      std::snprintf(text, sizeof text, "completion ring %d: producer %u consumer %u reported %u",
                    ring, top_->cq_producer[ring], completion_consumer_[ring],
                    completion_reported_[ring]);
      return text;
    }
  }
  for (int engine = 0; engine < kEngines; ++engine) {
    if (!operations_[engine].empty()) {
      std::snprintf(text, sizeof text, "engine %d: %zu operations, first of kind %d", engine,
                    operations_[engine].size(), operations_[engine].front().kind);
      return text;
    }
  }
  for (int bank = 0; bank < kBanks; ++bank) {
    if (!verdicts_[bank].empty() || !owners_[bank].empty()) {
      std::snprintf(text, sizeof text, "bank %d: %zu verdicts, %zu credits due", bank,
                    verdicts_[bank].size(), owners_[bank].size());
      return text;
    }
  }
  std::snprintf(text, sizeof text,
                "reads %zu, writing %d, dispatch %zu, claims %zu, words %llu of %llu, in flight "
                "%u, APB %zu/%zu, deferred %zu, rejects %zu, refusals %zu",
                read_words_.size(), writing_, dispatch_.size(), claims_.size(),
                static_cast<unsigned long long>(words_taken_),
                static_cast<unsigned long long>(words_delivered_), model_.inflight_total(),
                apb_urgent_.size(), apb_normal_.size(), deferred_.size(), rejects_expected_.size(),
                refusals_expected_.size());
  bool settled = read_words_.empty() && !writing_ && dispatch_.empty() && claims_.empty() &&
                 words_taken_ == words_delivered_ && model_.inflight_total() == 0 &&
                 apb_urgent_.empty() && apb_normal_.empty() && apb_phase_ == ApbPhase::kIdle &&
                 deferred_.empty() && rejects_expected_.empty() && refusals_expected_.empty();
  return settled ? std::string() : std::string(text);
}

// Phases

void Soak::draw_personality() {
  Personality& p = personality_;
  p.hold_minimum = random_.range(0, 400);
  p.hold_span = random_.chance(20) ? random_.range(5000, 20000) : random_.range(50, 3000);
  p.duplicate = random_.range(0, 40);
  p.stale = random_.range(0, 40);
  p.malformed = random_.range(0, 20);
  p.garbage = random_.range(0, 20);
  p.memory_ready = random_.range(40, 100);
  p.write_ready = random_.range(50, 100);
  p.credit_ready = random_.range(30, 100);
  p.payload_delay = random_.chance(30) ? random_.range(100, 600) : random_.range(0, 60);
  p.config_interval = random_.range(100, 1500);
  p.consumer_stall = random_.range(0, 20);
  p.irregular = random_.range(5, 35);
  p.sweep_interval = random_.range(20, 2000);
  std::printf("phase personality: hold %u+%u, per 1024 returns: %u duplicates %u stale %u "
              "malformed %u garbage, memory ready %u%%, write ready %u%%, credit ready %u%%, "
              "payload delay %u, window write every %u, irregular %u%%, sweep every %u\n",
              p.hold_minimum, p.hold_span, p.duplicate, p.stale, p.malformed, p.garbage,
              p.memory_ready, p.write_ready, p.credit_ready, p.payload_delay, p.config_interval,
              p.irregular, p.sweep_interval);
}

void Soak::core_reset(bool first) {
  Vsoak_top& top = *top_;
  if (!first) {
    totals_.resets++;
    for (int counter = 0; counter < ref::kCounterCount; ++counter)
      totals_.counters[counter] += model_.counter(counter);
    std::printf("cycle %llu: core reset in mid traffic\n", static_cast<unsigned long long>(cycle_));
  }

  // every handle the consumers hold turns stale
  for (int ring = 0; ring < kReturnRings; ++ring) {
    while (!pools_[ring].empty()) {
      if (before_reset_.size() < 8192) before_reset_.push_back(pools_[ring].top().handle);
      pools_[ring].pop();
    }
  }
  for (uint32_t& handle : held_) {
    if (handle && before_reset_.size() < 8192) before_reset_.push_back(handle);
    handle = 0;
  }

  // everything in flight is lost
  for (PortState& state : ports_) state = PortState();
  for (Sender& sender : senders_) sender = Sender();
  for (auto& updates : last_update_) std::fill(std::begin(updates), std::end(updates), 0);
  for (auto& list : operations_) list.clear();
  for (auto& list : verdicts_) list.clear();
  for (auto& list : owners_) list.clear();
  for (auto& list : delivered_) list.clear();
  claims_.clear();
  expected_.clear();
  lost_handles_.clear();
  dispatch_.clear();
  read_words_.clear();
  writing_ = false;
  words_delivered_ = words_taken_ = 0;
  steer_word_ = ~0ull;
  steer_return_ = Steer();
  clear_steer_ = ClearSteer();
  rejects_expected_.clear();
  rejects_seen_.clear();
  refusals_expected_.clear();
  refusals_seen_.clear();
  limit_checks_.clear();
  later_reads_.clear();
  deferred_.clear();
  apb_urgent_.clear();
  apb_normal_.clear();
  apb_phase_ = ApbPhase::kIdle;
  command_.reset();
  walk_ = Walk();
  clear_queued_ = false;
  config_pause_ = 0;
  writes_queued_ = 0;
  rings_on_ = false;
  for (int ring = 0; ring < kCompletionRings; ++ring) {
    completion_consumer_[ring] = completion_reported_[ring] = completion_producer_[ring] = 0;
    completion_update_busy_[ring] = false;
  }
  for (int ring = 0; ring < kReturnRings; ++ring) {
    return_producer_[ring] = return_doorbell_[ring] = return_consumer_[ring] = 0;
    doorbell_busy_[ring] = false;
  }
  model_.core_reset();

  // assert at once, release on the clock
  block_ready_ = false;
  reset_asserted_ = true;
  top.apb_psel = 0;
  top.apb_penable = 0;
  if (first) {
    top.rst_n = 1;
    top.eval();
  }
  top.rst_n = 0;
  top.eval();
  idle(random_.range(2, 20));
  top.rst_n = 1;
  reset_asserted_ = false;
  reset_release_ = cycle_;

  // an access in the first cycle after the release, while the tables rebuild
  apb_read(kRegisterId, [this](uint32_t value) {
    checks_.pass(kCheckFirstAccess, value == kBlockId, "ID reads 0x%08x after the reset", value);
    return true;
  }, true);
  apb_read(kRegisterStatus, [this](uint32_t value) {
    checks_.pass(kCheckStatus, (value & kStatusReady) == 0, "STATUS 0x%x while the tables rebuild",
                 value);
    checks_.pass(kCheckClearStatus, (value & kStatusClearing) == 0,
                 "STATUS 0x%x after a core reset, before any high-water clear", value);
    return true;
  }, true);

  // A high-water clear written now starts when the engines are rebuilt, and
  // a read-and-clear waits for the block to be ready. The read-and-clear
  // holds the one connection command, so the opening segment's window is
  // written after the rebuild, and that segment is then dropped.
  if (random_.chance(30)) {
    totals_.clears_rebuild++;
    start_clear(false);
  }
  if (random_.chance(30)) {
    totals_.read_clears_rebuild++;
    read_connection(static_cast<int>(random_.below(kConnections)), false, true);
  }

  // The prefetch queues are still empty when the tables are rebuilt, so a
  // segment that waits at a port from the release is usually answered RETRY.
  opening_segment(static_cast<int>(random_.below(kPorts)));
}

// Enable a connection while the tables rebuild and hold its first segment at
// the port, to be taken in the first cycle after the rebuild. The block holds
// one connection command at a time, so there is one such segment. After a
// rebuild the allocator serves the engines in turn from engine 0, so the
// connection is one of the last engine, which gets its first buffer last.
void Soak::opening_segment(int port) {
  int connection =
      static_cast<int>(random_.below(kConnections / kEngines)) * kEngines + kEngines - 1;

  ref::Config config;
  config.enable = true;
  config.port = port;
  config.consumer = static_cast<int>(random_.below(kCompletionRings));
  config.window = static_cast<uint16_t>(random_.range(2, 13));
  config_connection(connection, config, true);

  Sender& sender = senders_[connection];
  sender.message = 1;
  sender.index = 1;
  sender.open = false;
  sender.next = 1;

  Request& request = ports_[port].request;
  request = Request();
  request.segment.connection = static_cast<uint16_t>(connection);
  request.segment.message = 1;
  request.segment.length = static_cast<uint16_t>(random_.below(1485));
  request.segment.first = true;
  request.segment.last = true;
  request.opening = true;
  request.valid = true;
  totals_.openings++;
}

void Soak::setup() {
  if (!wait([&] { return block_ready_; }, kRebuildBound + 100))
    checks_.pass(kCheckRebuildTime, false, "tables not rebuilt");

  // rings of random sizes, and the sweep
  apb_write(kRegisterSweepInterval, personality_.sweep_interval, true);
  apb_write(kRegisterControl, 1, true);
  for (int ring = 0; ring < kCompletionRings; ++ring) {
    uint32_t size_log2 = random_.range(8, 12);
    completion_size_[ring] = 1u << size_log2;
    apb_write(kRegisterCqControl + 0x20 * ring, size_log2 << 16 | 1, true);
  }
  for (int ring = 0; ring < kReturnRings; ++ring) {
    uint32_t size_log2 = random_.range(8, 12);
    return_size_[ring] = 1u << size_log2;
    apb_write(kRegisterRrControl + 0x20 * ring, size_log2 << 16 | 1, true,
              [this, ring] { if (ring == kReturnRings - 1) rings_on_ = true; });
  }
  // Clearing takes at least four cycles an entry and far more behind memory
  // stalls, so the bound is generous.
  uint64_t entries = 0;
  for (int ring = 0; ring < kCompletionRings; ++ring) entries += completion_size_[ring];
  uint64_t start = cycle_;
  bool cleared = wait([&] {
    if (!rings_on_) return false;
    for (int ring = 0; ring < kCompletionRings; ++ring)
      if (!top_->cq_ready[ring]) return false;
    return true;
  }, 20000 + 100 * entries);
  checks_.pass(kCheckCompletionProducer, cleared, "completion rings of %llu entries not ready "
               "after %llu cycles", static_cast<unsigned long long>(entries),
               static_cast<unsigned long long>(cycle_ - start));
  std::printf("cycle %llu: rings of %llu entries ready after %llu cycles\n",
              static_cast<unsigned long long>(cycle_), static_cast<unsigned long long>(entries),
              static_cast<unsigned long long>(cycle_ - start));

  // Windows are drawn until the sum reaches the limit, so the last writes of
  // the setup are refused.
  std::vector<int> order(kConnections);
  for (int connection = 0; connection < kConnections; ++connection) order[connection] = connection;
  for (int i = kConnections - 1; i > 0; --i) std::swap(order[i], order[random_.below(i + 1)]);
  for (int connection : order) {
    ref::Config config;
    config.enable = random_.chance(92);
    config.port = static_cast<int>(random_.below(kPorts));
    config.consumer = static_cast<int>(random_.below(kCompletionRings));
    config.window = static_cast<uint16_t>(random_.range(2, 13));
    config_connection(connection, config, true);
  }
}

void Soak::traffic_phase(uint64_t target) {
  uint64_t start = totals_.segments;
  uint64_t span = target - start;
  uint64_t reset_at = random_.chance(options_.reset_percent) ? start + random_.below(span) : ~0ull;
  uint64_t down_at[kPorts];
  for (int port = 0; port < kPorts; ++port)
    down_at[port] = random_.chance(options_.port_down_percent) ? start + random_.below(span) : ~0ull;

  traffic_ = true;
  injecting_ = true;
  uint64_t last_progress = cycle_;
  uint64_t last_segments = totals_.segments;
  while (totals_.segments < target && checks_.failures() < kFailureLimit) {
    step();
    if (totals_.segments != last_segments) {
      last_segments = totals_.segments;
      last_progress = cycle_;
    } else if (cycle_ - last_progress > 400000) {
      checks_.pass(kCheckDrainTime, false, "no segment answered for 400,000 cycles");
      break;
    }

    // window writes and probes under traffic
    bool room = apb_normal_.size() < 24;
    if (cycle_ >= next_config_ && config_pause_ == 0 && room) {
      random_config();
      next_config_ = cycle_ + random_.range(1, 2 * personality_.config_interval);
    }
    if (cycle_ >= next_probe_ && room) {
      uint32_t draw = random_.below(100);
      if (draw < 35) read_connection(busy_connection(), false);
      else if (draw < 50) {
        // half the read-and-clears are read again at once, to see the clear
        int connection = busy_connection();
        read_connection(connection, false, true);
        if (random_.chance(50)) read_connection(connection, false);
      }
      else if (draw < 65) ports_[random_.below(kPorts)].collision = random_.chance(80) ? 2 : 1;
      else if (draw < 80) ports_[random_.below(kPorts)].collision = 3;
      else snapshot(false);
      next_probe_ = cycle_ + random_.range(50, 3000);
    }
    for (size_t i = 0; i < later_reads_.size();) {
      if (later_reads_[i].first > cycle_ || !room) {
        ++i;
        continue;
      }
      read_connection(later_reads_[i].second, false);
      later_reads_[i] = later_reads_.back();
      later_reads_.pop_back();
    }
    if (cycle_ >= next_clear_steer_ && room && !clear_steer_.queued && block_ready_) {
      steer_read_clear();
      next_clear_steer_ = cycle_ + random_.range(300, 4000);
    }
    if (cycle_ >= next_clear_ && !walk_.running && !clear_queued_ && block_ready_) {
      start_clear(false);
      next_clear_ = cycle_ + random_.range(2000, 60000);
    }

    // events of the phase, half the core resets during a high-water clear
    if (totals_.segments >= reset_at) {
      reset_at = ~0ull;
      reset_cycle_ = cycle_;
      if (!walk_.running && !clear_queued_ && random_.chance(50)) {
        start_clear(false);
        reset_cycle_ = cycle_ + random_.range(20, 1500);
      }
    }
    if (cycle_ >= reset_cycle_) {
      reset_cycle_ = ~0ull;
      if (walk_.running) totals_.clears_reset++;
      core_reset(false);
      setup();
    }
    for (int port = 0; port < kPorts; ++port) {
      if (totals_.segments >= down_at[port]) {
        down_at[port] = ~0ull;
        std::printf("cycle %llu: port %d down\n", static_cast<unsigned long long>(cycle_), port);
        start_port_down(port);
      }
    }
  }
}

void Soak::drain() {
  traffic_ = false;
  injecting_ = false;
  release_all_ = true;
  draining_ = true;
  uint64_t start = cycle_;
  bool settled = wait([&] { return quiet() || checks_.failures() >= kFailureLimit; }, 3000000);
  if (!checks_.pass(kCheckDrainTime, settled && quiet(), "drain not settled after %llu cycles: %s",
                    static_cast<unsigned long long>(cycle_ - start), unsettled().c_str())) {
    release_all_ = draining_ = false;
    return;
  }

  // stop the sweep and let the credit updates go out
  bool swept = false;
  apb_write(kRegisterControl, 0, false, [&swept] { swept = true; });
  wait([&] { return swept; }, 1000);
  uint64_t stopped = cycle_;
  wait([&] { return cycle_ - std::max(last_credit_, stopped) > 300; }, 200000);
  checkpoint();
  apb_write(kRegisterControl, 1);
  release_all_ = draining_ = false;
  std::printf("cycle %llu: drained in %llu cycles\n", static_cast<unsigned long long>(cycle_),
              static_cast<unsigned long long>(cycle_ - start));
}

void Soak::checkpoint() {
  Vsoak_top& top = *top_;
  totals_.checkpoints++;
  for (int bank = 0; bank < kBanks; ++bank)
    checks_.pass(kCheckDrainPool, top.tap_free_count[bank] == 4096 && top.tap_inflight_count[bank] == 0,
                 "bank %d drained with free %u, in flight %u", bank, top.tap_free_count[bank],
                 top.tap_inflight_count[bank]);
  checks_.pass(kCheckDrainPool, model_.free_total() == kBuffers, "model free %u after the drain",
               model_.free_total());

  // registers against the model, then every record
  snapshot(true);
  apb_read(kRegisterWindowSum, [this](uint32_t value) {
    checks_.pass(kCheckWindowSum, value == model_.window_sum(), "WINDOW_SUM %u, model %u", value,
                 model_.window_sum());
    return true;
  });
  apb_read(kRegisterStatus, [this](uint32_t value) {
    checks_.pass(kCheckStatus, value == 1, "STATUS 0x%x after the drain", value);
    return true;
  });
  read_counters();
  uint64_t committed = 0;
  for (int connection = 0; connection < kConnections; ++connection) {
    read_connection(connection, true);
    committed += model_.connection(connection).committed();
  }
  checks_.pass(kCheckWindowSum, committed == model_.window_sum(),
               "model committed credit %llu against its sum %u",
               static_cast<unsigned long long>(committed), model_.window_sum());
  bool read = wait([&] {
    return (apb_normal_.empty() && apb_phase_ == ApbPhase::kIdle && deferred_.empty()) ||
           checks_.failures() >= kFailureLimit;
  }, 400000);
  checks_.pass(kCheckDrainTime, read, "connection reads did not finish");

  // a high-water clear of the idle block, then a few records with H = 0
  start_clear(true);
  bool cleared = wait([&] {
    return (!walk_.running && !clear_queued_) || checks_.failures() >= kFailureLimit;
  }, 4 * kEngineRecords);
  checks_.pass(kCheckClearIdle, cleared && !walk_.running,
               "high-water clear of the idle block not finished after %d cycles, steps %d, %d, "
               "%d and %d",
               4 * kEngineRecords, walk_.steps[0], walk_.steps[1], walk_.steps[2], walk_.steps[3]);
  for (int count = 0; count < 16; ++count)
    read_connection(static_cast<int>(random_.below(kConnections)), true);
  read = wait([&] {
    return (apb_normal_.empty() && apb_phase_ == ApbPhase::kIdle && deferred_.empty()) ||
           checks_.failures() >= kFailureLimit;
  }, 20000);
  checks_.pass(kCheckDrainTime, read, "connection reads after the high-water clear did not finish");
}

void Soak::report(const char* label) {
  uint64_t counters[ref::kCounterCount];
  for (int counter = 0; counter < ref::kCounterCount; ++counter)
    counters[counter] = totals_.counters[counter] + model_.counter(counter);
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started_).count();
  std::printf("%s seed %llu: segments %llu grants %llu retries %llu drops %llu returns %llu "
              "accepted %llu rejected malformed %llu not_granted %llu stale %llu refused %llu "
              "resets %llu port_downs %llu window_writes %llu cycles %llu seconds %.0f "
              "segments_per_second %.0f\n",
              label, static_cast<unsigned long long>(options_.seed),
              static_cast<unsigned long long>(totals_.segments),
              static_cast<unsigned long long>(totals_.grants),
              static_cast<unsigned long long>(totals_.retries),
              static_cast<unsigned long long>(totals_.drops),
              static_cast<unsigned long long>(totals_.returns_written),
              static_cast<unsigned long long>(counters[ref::kReturnAccepted]),
              static_cast<unsigned long long>(counters[ref::kReturnMalformed]),
              static_cast<unsigned long long>(counters[ref::kReturnNotGranted]),
              static_cast<unsigned long long>(counters[ref::kReturnStale]),
              static_cast<unsigned long long>(counters[ref::kWindowRefused]),
              static_cast<unsigned long long>(totals_.resets),
              static_cast<unsigned long long>(totals_.port_downs),
              static_cast<unsigned long long>(totals_.window_writes),
              static_cast<unsigned long long>(cycle_), seconds,
              seconds > 0 ? totals_.segments / seconds : 0.0);
  std::fflush(stdout);
}

int Soak::run() {
  started_ = std::chrono::steady_clock::now();
  std::printf("soak seed %llu: %llu segments in phases of %llu\n",
              static_cast<unsigned long long>(options_.seed),
              static_cast<unsigned long long>(options_.segments),
              static_cast<unsigned long long>(options_.phase_segments));
  draw_personality();
  core_reset(true);
  setup();
  int phase = 0;
  while (totals_.segments < options_.segments && checks_.failures() < kFailureLimit) {
    if (phase > 0) draw_personality();
    traffic_phase(std::min(options_.segments, totals_.segments + options_.phase_segments));
    if (checks_.failures() >= kFailureLimit) break;
    drain();
    char label[32];
    std::snprintf(label, sizeof label, "phase %d", ++phase);
    report(label);
  }
  report("total");
  checks_.pass(kCheckRetryReached, totals_.retries > 0,
               "no RETRY for %llu segments that waited at a port through the rebuild",
               static_cast<unsigned long long>(totals_.openings));

  // Every order and spacing from 1 to 6 cycles must have come up. A step
  // issues only in a slot that no other operation takes, so 0 cannot occur.
  std::printf("high-water meetings: %llu segments and %llu returns steered next to the walk\n",
              static_cast<unsigned long long>(totals_.steered_segments),
              static_cast<unsigned long long>(totals_.steered_returns));
  for (int kind = 0; kind < kMeetings; ++kind)
    report_meetings(kCheckWalkMeeting, kMeetingNames[kind], totals_.meetings[kind]);

  // the same for read-and-clears and credit returns of their connection
  std::printf("high-water meetings: %llu read-and-clears steered next to a return word\n",
              static_cast<unsigned long long>(totals_.steered_clears));
  for (int kind = 0; kind < kClearMeetings; ++kind)
    report_meetings(kCheckClearReturnMeeting, kClearMeetingNames[kind],
                    totals_.clear_meetings[kind]);
  std::printf("segments waiting through a rebuild %llu (%llu answered RETRY), claim races %llu, "
              "refusals by the lagging sum %llu, credit updates overtaken on the other port %llu, "
              "connection reads %llu, snapshots %llu, checkpoints %llu, "
              "duplicates %llu, stale %llu, malformed %llu, garbage %llu written, cycles with a "
              "completion ring full %llu, with a return ring full %llu\n",
              static_cast<unsigned long long>(totals_.openings),
              static_cast<unsigned long long>(totals_.opening_retries),
              static_cast<unsigned long long>(totals_.claim_races),
              static_cast<unsigned long long>(totals_.lagging_refusals),
              static_cast<unsigned long long>(totals_.overtaken_updates),
              static_cast<unsigned long long>(totals_.connection_reads),
              static_cast<unsigned long long>(totals_.snapshots),
              static_cast<unsigned long long>(totals_.checkpoints),
              static_cast<unsigned long long>(totals_.duplicates),
              static_cast<unsigned long long>(totals_.stale),
              static_cast<unsigned long long>(totals_.malformed),
              static_cast<unsigned long long>(totals_.garbage),
              static_cast<unsigned long long>(totals_.completion_full),
              static_cast<unsigned long long>(totals_.return_full));
  std::printf("high-water: reads %llu, read-and-clears %llu (%llu written during a rebuild), "
              "segments held beside a command %llu, clears %llu (%llu written during a rebuild, "
              "%llu cut by a core reset), writes ignored while busy %llu, writes without bit 0 "
              "%llu, steps %llu\n"
              "high-water spacing: commands 1, 2, 3 cycles after a segment of their connection "
              "%llu, %llu, %llu, before one %llu, %llu, %llu, steps within 2 cycles of one %llu, "
              "segments held for a return %llu, segments 1, 2, 3 cycles after a return of "
              "their connection %llu, %llu, %llu\n",
              static_cast<unsigned long long>(totals_.connection_reads),
              static_cast<unsigned long long>(totals_.read_clears),
              static_cast<unsigned long long>(totals_.read_clears_rebuild),
              static_cast<unsigned long long>(totals_.collisions),
              static_cast<unsigned long long>(totals_.clears),
              static_cast<unsigned long long>(totals_.clears_rebuild),
              static_cast<unsigned long long>(totals_.clears_reset),
              static_cast<unsigned long long>(totals_.clears_ignored),
              static_cast<unsigned long long>(totals_.clear_writes_zero),
              static_cast<unsigned long long>(totals_.steps),
              static_cast<unsigned long long>(totals_.command_after[1]),
              static_cast<unsigned long long>(totals_.command_after[2]),
              static_cast<unsigned long long>(totals_.command_after[3]),
              static_cast<unsigned long long>(totals_.command_before[1]),
              static_cast<unsigned long long>(totals_.command_before[2]),
              static_cast<unsigned long long>(totals_.command_before[3]),
              static_cast<unsigned long long>(totals_.step_meets),
              static_cast<unsigned long long>(totals_.return_holds),
              static_cast<unsigned long long>(totals_.return_after[1]),
              static_cast<unsigned long long>(totals_.return_after[2]),
              static_cast<unsigned long long>(totals_.return_after[3]));
  if (design_errors_)
    std::printf("failed assertions of the design: %llu\n",
                static_cast<unsigned long long>(design_errors_));
  std::printf("segment decisions:");
  for (int kind = 0; kind < 8; ++kind)
    std::printf(" %s %llu", ref::kind_name(static_cast<ref::Kind>(kind)),
                static_cast<unsigned long long>(totals_.kinds[kind]));
  std::printf("\ncounters:");
  for (int counter = 0; counter < ref::kCounterCount; ++counter)
    std::printf(" %s %llu", ref::counter_name(counter),
                static_cast<unsigned long long>(totals_.counters[counter] + model_.counter(counter)));
  std::printf("\n");
  return checks_.failures() ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  std::string broken;
  for (int i = 1; i < argc; ++i) {
    auto number = [&](uint64_t& value) {
      if (i + 1 >= argc) {
        std::printf("%s needs a value\n", argv[i]);
        std::exit(2);
      }
      value = std::strtoull(argv[++i], nullptr, 0);
    };
    uint64_t value = 0;
    if (!std::strcmp(argv[i], "--seed")) number(options.seed);
    else if (!std::strcmp(argv[i], "--segments")) number(options.segments);
    else if (!std::strcmp(argv[i], "--phase")) number(options.phase_segments);
    else if (!std::strcmp(argv[i], "--resets")) { number(value); options.reset_percent = static_cast<int>(value); }
    else if (!std::strcmp(argv[i], "--port-downs")) { number(value); options.port_down_percent = static_cast<int>(value); }
    else if (!std::strcmp(argv[i], "--break") && i + 1 < argc) broken = argv[++i];
    else if (!std::strcmp(argv[i], "--list")) options.list = true;
    else if (argv[i][0] == '+') continue;  // plusargs of the design
    else {
      std::printf("unknown argument %s\n", argv[i]);
      return 2;
    }
  }
  if (options.list) {
    for (const char* name : kCheckNames) std::printf("%s\n", name);
    return 0;
  }

  Checks checks;
  if (!broken.empty()) {
    int found = -1;
    for (int check = 0; check < kCheckCount; ++check)
      if (broken == kCheckNames[check]) found = check;
    if (found < 0) {
      std::printf("no check named %s\n", broken.c_str());
      return 2;
    }
    checks.set_broken(found);
    std::printf("check %s is inverted for this run\n", broken.c_str());
  }

  Soak soak(options, checks, argc, argv);
  int result = soak.run();
  if (checks.broken() >= 0 && checks.evaluated(checks.broken()) == 0) {
    std::printf("check %s was never evaluated\n", kCheckNames[checks.broken()]);
    result = 1;
  }
  std::printf("checks evaluated:");
  for (int check = 0; check < kCheckCount; ++check)
    std::printf(" %s %llu", kCheckNames[check], static_cast<unsigned long long>(checks.evaluated(check)));
  std::printf("\n%llu check failures\n", static_cast<unsigned long long>(checks.failures()));
  std::printf("%s\n", result ? "FAIL" : "PASS");
  return result;
}
