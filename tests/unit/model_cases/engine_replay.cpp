// Engine case replay

#include <deque>
#include <type_traits>

#include "Vconn_engine.h"
#include "replay.h"
#include "verilated.h"

namespace {

constexpr int kPorts = 2;
constexpr int kLength = 64;

enum Code { kGrant = 0, kRetry = 1, kDrop = 2 };

// Event bits in engine_events_t order, counted from bit 0
const std::map<std::string, int> kEventBits = {
    {"granted", 10}, {"retry", 9}, {"late", 8},  {"overrun", 7},         {"disabled", 6},  {"wrong_port", 5},
    {"orphan", 4},   {"sync", 3},  {"gap", 2},   {"message_aborted", 1}, {"port_abort", 0}};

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

// Record fields of connection_record_t: low bit and width
const std::map<std::string, std::pair<int, int>> kRecordFields = {
    {"high_water", {93, 15}}, {"below", {92, 1}},
    {"enable", {91, 1}},  {"port", {90, 1}},     {"consumer", {88, 2}}, {"window", {73, 15}},
    {"outstanding", {58, 15}}, {"expected", {42, 16}}, {"limit", {26, 16}}, {"open", {25, 1}},
    {"message", {13, 12}}, {"next_index", {1, 12}}, {"pending", {0, 1}}};

struct ResponseCheck {
  const replay::Line* line;
  std::string field;
  uint64_t expected;
};

struct Segment {
  bool sync = false;
  int connection = 0;
  int message = 0;
  int index = 0;
  int sequence = 0;
  bool first = false;
  bool last = false;
  std::vector<ResponseCheck> checks;
};

enum class Kind { kWrite, kRead, kReadClear };

struct Command {
  Kind kind;
  int connection;
  uint32_t config;
};

constexpr size_t kRecordWords = std::remove_reference_t<decltype(Vconn_engine::register_record)>::Words;
constexpr uint64_t kNoValue = 0x10000;

class EngineBench : public replay::Bench {
 public:
  using Bench::Bench;

  void start(const replay::Case& replayed) override {
    case_name_ = replayed.name;
    context_.reset(new VerilatedContext);
    context_->randReset(2);
    engine_.reset(new Vconn_engine(context_.get()));
    reset();
    number_segments(replayed);
  }

  void present(const replay::Line& line) override {
    if (line.unit == "top" && line.operation == "core_reset") return reset();
    if (line.unit != "engine") return unknown(line, "unit " + line.unit);
    int connection = static_cast<int>(line.number_of("connection"));
    if (line.has("connection")) named_.insert(connection);

    if (line.operation == "configure") {
      uint32_t config = static_cast<uint32_t>(line.number_of("enable") << 18 | line.number_of("port") << 17 |
                                              line.number_of("consumer") << 15 | line.number_of("window"));
      commands_.push_back({Kind::kWrite, connection, config});
    } else if (line.operation == "read_clear") {
      commands_.push_back({Kind::kReadClear, connection, 0});
    } else if (line.operation == "clear_start") {
      clear_start_ = true;
    } else if (line.operation == "data" || line.operation == "sync") {
      auto segment = std::make_shared<Segment>();
      segment->sync = line.operation == "sync";
      segment->connection = connection;
      segment->sequence = static_cast<int>(line.number_of("sequence"));
      segment->first = line.number_of("first");
      segment->last = line.number_of("last");
      auto numbered = numbering_.find({connection, segment->sequence});
      if (!segment->sync && numbered != numbering_.end()) {
        segment->message = numbered->second.first;
        segment->index = numbered->second.second;
      }
      segments_[line.number_of("port") & 1].push_back(segment);
      last_segment_ = segment;
    } else if (line.operation == "credit") {
      returns_.push_back(connection);
    } else if (line.operation == "prefetch") {
      supply_.push_back(static_cast<uint32_t>(line.number_of("generation") << 16 | line.number_of("id")));
    } else if (line.operation == "transmit") {
      transmits_[line.number_of("port") & 1]++;
    } else {
      unknown(line, "operation " + line.operation);
    }
  }

  bool bind(const replay::Line& line) override {
    bool later = false;
    for (const auto& [field, value] : line.arguments) {
      if (field == "response" || field == "abort_previous") {
        uint64_t expected = value == "grant" ? kGrant : value == "retry" ? kRetry : value == "drop" ? kDrop
                                                                                 : std::strtoull(value.c_str(), nullptr, 0);
        if (value != "grant" && value != "retry" && value != "drop" && field == "response")
          unknown(line, "response " + value);
        if (!last_segment_) unknown(line, field + " with no segment sent");
        else last_segment_->checks.push_back({&line, field, expected});
      } else {
        later = true;
      }
    }
    return !later;
  }

  void check(const replay::Line& line) override {
    for (const auto& [field, value] : line.arguments) {
      if (field == "response" || field == "abort_previous") continue;
      uint64_t expected = std::strtoull(value.c_str(), nullptr, 0);
      auto record_field = kRecordFields.find(field);
      auto event = kEventBits.find(field);

      // record fields through a register read of every connection named so far
      if (record_field != kRecordFields.end()) {
        for (int connection : named_) {
          auto [low, width] = record_field->second;
          uint64_t seen = get_bits(read(connection).data(), low, width);

          // The engine pops its queue ahead of the transmitter, so an update
          // waiting at the credit output still counts as pending.
          if (field == "pending") seen |= waiting_update(connection);
          compare(line, field, seen, expected, "connection " + std::to_string(connection));
        }
      } else if (field == "read_high_water") {
        compare(line, field, read_high_water_, expected);
      } else if (event != kEventBits.end()) {
        compare(line, field, events_[event->second], expected);
      } else if (field == "credit_limit") {
        compare(line, field, taken_.empty() ? 0x10000 : taken_.back().second, expected);
      } else if (field == "credit_connections" || field == "credit_limits") {
        std::vector<uint64_t> values = replay::numbers(value);
        compare(line, field + " count", std::min(values.size(), taken_.size()), values.size());
        size_t offset = taken_.size() - std::min(values.size(), taken_.size());
        for (size_t i = 0; i + offset < taken_.size(); ++i) {
          const auto& [connection, limit] = taken_[offset + i];
          compare(line, field, field == "credit_limits" ? limit : connection, values[i],
                  "update " + std::to_string(i));
        }
      } else if (field == "sender_limit") {
        // The far end restarts with the core reset, so it holds the highest
        // limit handed out since then, including one waiting for the port.
        uint64_t limit = sender_limit_;
        if (engine_->credit_valid[0]) limit = std::max<uint64_t>(limit, engine_->credit_limit[0]);
        if (engine_->credit_valid[1]) limit = std::max<uint64_t>(limit, engine_->credit_limit[1]);
        compare(line, field, limit, expected);
      } else {
        unknown(line, "field " + field);
      }
    }
  }

  bool accepted() const override {
    return segments_[0].empty() && segments_[1].empty() && commands_.empty() && returns_.empty() &&
           supply_.empty() && transmits_[0] == 0 && transmits_[1] == 0 && !clear_start_;
  }

  bool quiet() const override {
    return accepted() && answers_[0].empty() && answers_[1].empty() && issued_.empty() && !engine_->clear_busy;
  }

  void close() override {
    for (int p = 0; p < kPorts; ++p)
      for (const auto& segment : answers_[p])
        for (const ResponseCheck& waiting : segment->checks)
          checker_.truth(name(waiting.field).c_str(), cycle_, false, "(line %d) no response came",
                         waiting.line->number);
  }

  void step() override {
    Vconn_engine& engine = *engine_;

    // ports, allocator, fabric and register file
    for (int p = 0; p < kPorts; ++p) {
      bool have = !segments_[p].empty() && answers_[p].empty();
      engine.segment_valid[p] = have;
      uint32_t words[3] = {0, 0, 0};
      if (have) {
        const Segment& s = *segments_[p].front();
        set_bits(words, 73, 1, s.sync);
        set_bits(words, 61, 12, s.connection);
        set_bits(words, 45, 16, s.message);
        set_bits(words, 29, 16, s.index);
        set_bits(words, 13, 16, s.sequence);
        set_bits(words, 2, 11, s.sync ? 0 : kLength);
        set_bits(words, 1, 1, s.first);
        set_bits(words, 0, 1, s.last);
      }
      for (int w = 0; w < 3; ++w) engine.segment[p][w] = words[w];
      engine.credit_ready[p] = transmits_[p] > 0;
      engine.port_down[p] = 0;
    }
    engine.prefetch_valid = !supply_.empty();
    engine.prefetch_handle = supply_.empty() ? 0 : supply_.front();
    engine.claim_ready = 1;
    engine.return_valid = !returns_.empty();
    engine.return_connection = returns_.empty() ? 0 : returns_.front();
    engine.register_valid = !commands_.empty();
    engine.register_write = !commands_.empty() && commands_.front().kind == Kind::kWrite;
    engine.register_clear = !commands_.empty() && commands_.front().kind == Kind::kReadClear;
    engine.register_connection = commands_.empty() ? 0 : commands_.front().connection;
    engine.register_config = commands_.empty() ? 0 : commands_.front().config;
    engine.window_sum = window_sum_;
    engine.sweep_tick = 0;
    engine.clear_start = clear_start_;
    engine.abort_ready = 1;
    engine.clk = 0;
    engine.eval();

    // take the handshakes
    for (int p = 0; p < kPorts; ++p) {
      if (engine.segment_valid[p] && engine.segment_ready[p]) {
        answers_[p].push_back(segments_[p].front());
        segments_[p].pop_front();
      }
      if (engine.credit_valid[p] && engine.credit_ready[p]) {
        taken_.push_back({engine.credit_connection[p], engine.credit_limit[p]});
        sender_limit_ = std::max<uint64_t>(sender_limit_, engine.credit_limit[p]);
        transmits_[p]--;
      }
    }
    if (engine.return_valid && engine.return_ready) returns_.pop_front();
    if (engine.prefetch_valid && engine.prefetch_ready) supply_.pop_front();
    if (engine.register_valid && engine.register_ready) {
      issued_.push_back(commands_.front().kind);
      commands_.pop_front();
    }
    clear_start_ = false;

    // check the responses and keep the results
    for (int p = 0; p < kPorts; ++p) {
      if (!engine.response_valid[p] || answers_[p].empty()) continue;
      const uint32_t* words = engine.response[p].data();
      uint64_t code = get_bits(words, 65, 2);
      uint64_t abort_previous = get_bits(words, 61, 1);
      for (const ResponseCheck& waiting : answers_[p].front()->checks)
        compare(*waiting.line, waiting.field, waiting.field == "response" ? code : abort_previous,
                waiting.expected, "segment " + std::to_string(answers_[p].front()->sequence));
      answers_[p].pop_front();
    }
    // Every command ends with register_done, in the order of issue
    if (engine.register_done && !issued_.empty()) {
      const uint32_t* words = engine.register_record.data();
      if (issued_.front() == Kind::kRead) record_.assign(words, words + kRecordWords);
      if (issued_.front() == Kind::kReadClear) read_high_water_ = get_bits(words, 93, 15);
      issued_.pop_front();
    }
    uint16_t events = engine.events;
    for (int bit = 0; bit < 11; ++bit)
      if (events >> bit & 1) events_[bit]++;
    int delta = static_cast<int>(engine.window_delta);
    if (delta & 0x10000) delta -= 0x20000;
    window_sum_ += delta;

    engine.clk = 1;
    engine.eval();
    cycle_++;
  }

 private:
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
    for (int i = 0; i < 1200 && !engine_->ready; ++i) step();
    checker_.truth(name("ready").c_str(), cycle_, engine_->ready, "engine not ready after the reset");

    // the far end and the register file restart with the block
    for (int p = 0; p < kPorts; ++p) {
      segments_[p].clear();
      answers_[p].clear();
      transmits_[p] = 0;
    }
    commands_.clear();
    issued_.clear();
    returns_.clear();
    supply_.clear();
    clear_start_ = false;
    read_high_water_ = kNoValue;
    window_sum_ = 0;
    sender_limit_ = 0;
  }

  // The sender numbers its messages and segments in sequence order, so a
  // segment keeps its numbers when it arrives late or twice.
  void number_segments(const replay::Case& replayed) {
    std::map<int, std::map<int, bool>> sent;
    for (const replay::Line& line : replayed.lines)
      if (!line.expect && line.operation == "data")
        sent[static_cast<int>(line.number_of("connection"))][static_cast<int>(line.number_of("sequence"))] =
            line.number_of("first");
    for (const auto& [connection, segments] : sent) {
      int message = -1;
      int index = 0;
      for (const auto& [sequence, first] : segments) {
        if (first || message < 0) {
          message++;
          index = 0;
        }
        numbering_[{connection, sequence}] = {message, index++};
      }
    }
  }

  bool waiting_update(int connection) const {
    for (int p = 0; p < kPorts; ++p)
      if (engine_->credit_valid[p] && engine_->credit_connection[p] == connection) return true;
    return false;
  }

  // Read a record through the register port
  const std::vector<uint32_t>& read(int connection) {
    commands_.push_back({Kind::kRead, connection, 0});
    uint64_t begin = cycle_;
    while ((!commands_.empty() || !issued_.empty()) && cycle_ - begin < 200) step();
    checker_.truth(name("register_read").c_str(), cycle_, commands_.empty() && issued_.empty(),
                   "no answer to a read of connection %d", connection);
    return record_;
  }

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vconn_engine> engine_;
  std::map<std::pair<int, int>, std::pair<int, int>> numbering_;
  std::set<int> named_;
  std::deque<std::shared_ptr<Segment>> segments_[kPorts];
  std::deque<std::shared_ptr<Segment>> answers_[kPorts];
  std::shared_ptr<Segment> last_segment_;
  std::deque<Command> commands_;
  std::deque<Kind> issued_;
  std::deque<int> returns_;
  std::deque<uint32_t> supply_;
  bool clear_start_ = false;
  int transmits_[kPorts] = {};
  std::vector<uint32_t> record_ = std::vector<uint32_t>(kRecordWords, 0);
  uint64_t read_high_water_ = kNoValue;
  std::vector<std::pair<uint64_t, uint64_t>> taken_;
  uint64_t events_[11] = {};
  int window_sum_ = 0;
  uint64_t sender_limit_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  return replay::main_loop(
      argc, argv, {"engine", "top"}, [](unit::Checker& checker) { return new EngineBench(checker); }, 20000);
}
