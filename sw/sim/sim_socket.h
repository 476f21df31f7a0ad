// Simulator socket server
#ifndef SIM_SOCKET_H
#define SIM_SOCKET_H

#include <cstdint>
#include <deque>
#include <set>
#include <string>
#include <vector>

struct SocketMessage {
    uint32_t kind;
    std::vector<uint8_t> payload;
};

class SocketServer {
public:
    explicit SocketServer(const std::string &name) : name_(name) {}
    ~SocketServer();

    bool listen_at(const std::string &folder, std::string &error);
    void poll(uint64_t now_ps);
    void send(uint32_t kind, const void *payload, size_t length, uint64_t now_ps);
    void send_time(uint64_t now_ps) { send(1, nullptr, 0, now_ps); }
    bool take(SocketMessage &message);

    // WAIT deadlines, checked by the main loop on every step
    uint64_t next_wait() const { return waits_.empty() ? UINT64_MAX : *waits_.begin(); }
    void wait_reached(uint64_t now_ps);

    bool connected() const { return client_ >= 0; }
    size_t backlog() const { return outbox_.size() - sent_; }
    const std::string &name() const { return name_; }

    uint64_t clients = 0;
    uint64_t refused = 0;
    uint64_t protocol_errors = 0;

private:
    void accept_clients(uint64_t now_ps);
    void read_client(uint64_t now_ps);
    void flush();
    void drop_client();
    void refuse(int fd, const std::string &reason, uint64_t now_ps);

    std::string name_;
    std::string path_;
    int listener_ = -1;
    int client_ = -1;
    std::vector<uint8_t> inbox_;
    std::vector<uint8_t> outbox_;
    size_t sent_ = 0;
    std::deque<SocketMessage> messages_;
    std::multiset<uint64_t> waits_;
};

#endif
