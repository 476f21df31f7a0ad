// Co-simulation of the prototype

#include <cerrno>
#include <cmath>
#include <csignal>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <ctime>
#include <memory>
#include <string>
#include <sys/stat.h>

#include "Vrbm_sim.h"
#include "verilated.h"

#include "line_models.h"
#include "rbm_socket.h"
#include "sim_socket.h"

namespace {

volatile std::sig_atomic_t stop_requested = 0;

void on_signal(int)
{
    stop_requested = 1;
}

double wall_seconds()
{
    timespec now;
    clock_gettime(CLOCK_MONOTONIC, &now);
    return double(now.tv_sec) + 1e-9 * double(now.tv_nsec);
}

// a free-running clock, its edges placed from an accumulated time so that a drift of a
// fraction of a picosecond per edge is kept
struct Clock {
    double half_ps;
    double next_edge;
    bool level = false;

    Clock(double period_ns, double ppm, double phase) :
        half_ps(period_ns * 500.0 * (1.0 + ppm * 1e-6)),
        next_edge(half_ps * (1.0 + phase)) {}

    uint64_t due() const { return uint64_t(std::llround(next_edge)); }
    void step()
    {
        level = !level;
        next_edge += half_ps;
    }
};

struct Options {
    std::string sockets;
    double time_limit_ms = 0.0;
    uint32_t seed = 1;
    double ref_ppm = 80.0;
    double usb_ppm = -60.0;
    double phy_ppm[2] = {100.0, -100.0};
    double progress_s = 10.0;
};

void usage(FILE *stream)
{
    std::fprintf(stream,
                 "usage: rbm-sim --sockets DIR [options]\n"
                 "  --sockets DIR         folder of the bridge, port0 and port1 sockets\n"
                 "  --time-limit-ms N     stop after N ms of simulated time (default: run until a signal)\n"
                 "  --seed N              phase of the free clocks and Verilator's random seed (default 1)\n"
                 "  --ref-ppm N           offset of the 25 MHz reference (default 80)\n"
                 "  --usb-ppm N           offset of the FT601 clock (default -60)\n"
                 "  --phy0-ppm N          offset of port 0's receive clock (default 100)\n"
                 "  --phy1-ppm N          offset of port 1's receive clock (default -100)\n"
                 "  --progress-s N        wall seconds between progress lines (default 10)\n");
}

bool parse(int argc, char **argv, Options &options)
{
    for (int i = 1; i < argc; i++) {
        std::string name = argv[i];
        if (name == "--help" || name == "-h") {
            usage(stdout);
            std::exit(0);
        }
        if (i + 1 >= argc) {
            std::fprintf(stderr, "rbm-sim: %s needs a value\n", name.c_str());
            return false;
        }
        const char *value = argv[++i];
        char *end = nullptr;
        double number = std::strtod(value, &end);
        bool numeric = end != value && *end == '\0';
        if (name == "--sockets") {
            options.sockets = value;
            continue;
        }
        if (!numeric) {
            std::fprintf(stderr, "rbm-sim: %s takes a number, not %s\n", name.c_str(), value);
            return false;
        }
        if (name == "--time-limit-ms")
            options.time_limit_ms = number;
        else if (name == "--seed")
            options.seed = uint32_t(number);
        else if (name == "--ref-ppm")
            options.ref_ppm = number;
        else if (name == "--usb-ppm")
            options.usb_ppm = number;
        else if (name == "--phy0-ppm")
            options.phy_ppm[0] = number;
        else if (name == "--phy1-ppm")
            options.phy_ppm[1] = number;
        else if (name == "--progress-s")
            options.progress_s = number;
        else {
            std::fprintf(stderr, "rbm-sim: unknown option %s\n", name.c_str());
            return false;
        }
    }
    if (options.sockets.empty()) {
        std::fprintf(stderr, "rbm-sim: --sockets is required\n");
        return false;
    }
    for (double ppm : {options.ref_ppm, options.usb_ppm, options.phy_ppm[0], options.phy_ppm[1]})
        if (std::fabs(ppm) > 500.0) {
            std::fprintf(stderr, "rbm-sim: clock offsets must lie within 500 ppm\n");
            return false;
        }
    return true;
}

// phase of a free clock as a fraction of its half period
double phase_of(uint32_t seed, int clock)
{
    uint32_t mixed = seed * 2654435761u + uint32_t(clock) * 40503u;
    mixed ^= mixed >> 13;
    mixed *= 0x5bd1e995u;
    mixed ^= mixed >> 15;
    return double(mixed % 1000) / 1000.0;
}

}  // namespace

int main(int argc, char **argv)
{
    Options options;
    if (!parse(argc, argv, options)) {
        usage(stderr);
        return 2;
    }

    std::signal(SIGINT, on_signal);
    std::signal(SIGTERM, on_signal);
    std::signal(SIGPIPE, SIG_IGN);
    setvbuf(stdout, nullptr, _IOLBF, 0);

    // sockets
    if (mkdir(options.sockets.c_str(), 0755) < 0 && errno != EEXIST) {
        std::fprintf(stderr, "rbm-sim: cannot make %s: %s\n", options.sockets.c_str(),
                     std::strerror(errno));
        return 2;
    }
    SocketServer bridge("bridge");
    SocketServer port_socket[2] = {SocketServer("port0"), SocketServer("port1")};
    SocketServer *servers[3] = {&bridge, &port_socket[0], &port_socket[1]};
    for (SocketServer *server : servers) {
        std::string error;
        if (!server->listen_at(options.sockets, error)) {
            std::fprintf(stderr, "rbm-sim: %s\n", error.c_str());
            return 2;
        }
    }

    // design
    auto context = std::make_unique<VerilatedContext>();
    context->randSeed(int(options.seed));
    const char *no_arguments[] = {"rbm-sim"};
    context->commandArgs(1, no_arguments);
    auto top = std::make_unique<Vrbm_sim>(context.get(), "rbm_sim");

    Ft601Model ft601;
    PhyModel phy[2] = {PhyModel(0), PhyModel(1)};

    Clock reference(40.0, options.ref_ppm, 0.0);
    Clock usb(10.0, options.usb_ppm, phase_of(options.seed, 1));
    Clock receive[2] = {Clock(8.0, options.phy_ppm[0], phase_of(options.seed, 2)),
                        Clock(8.0, options.phy_ppm[1], phase_of(options.seed, 3))};

    top->clk_ref = 0;
    top->usb_clk = 0;
    top->phy0_rxc = 0;
    top->phy1_rxc = 0;
    top->reset_button_n = 0;
    top->host_data = 0;
    top->host_txe_n = 1;
    top->host_rxf_n = 1;
    top->rx_valid0 = 0;
    top->rx_valid1 = 0;
    context->time(0);
    top->eval();

    const uint64_t limit_ps = options.time_limit_ms > 0.0
                                  ? uint64_t(options.time_limit_ms * 1e9)
                                  : UINT64_MAX;
    const uint64_t reset_release_ps = 1000000;
    const uint64_t poll_step_ps = 250000;
    uint64_t next_time_message = RBM_SOCKET_TIME_STEP_PS;
    uint64_t next_poll = poll_step_ps;
    uint64_t next_wait = UINT64_MAX;
    bool previous_txc[2] = {false, false};
    uint64_t words_discarded = 0;
    uint64_t frames_discarded[2] = {0, 0};
    uint64_t bad_messages = 0;

    double wall_start = wall_seconds();
    double next_progress = wall_start + options.progress_s;
    uint64_t now = 0;

    if (options.time_limit_ms > 0.0)
        std::printf("rbm-sim: sockets in %s, seed %u, time limit %g ms\n", options.sockets.c_str(),
                    options.seed, options.time_limit_ms);
    else
        std::printf("rbm-sim: sockets in %s, seed %u, no time limit\n", options.sockets.c_str(),
                    options.seed);

    while (!stop_requested && !context->gotFinish()) {

        // find the next time at which anything happens
        uint64_t next = reference.due();
        next = std::min(next, usb.due());
        next = std::min(next, receive[0].due());
        next = std::min(next, receive[1].due());
        next = std::min(next, reset_release_ps > now ? reset_release_ps : UINT64_MAX);
        next = std::min(next, next_time_message);
        next = std::min(next, next_wait > now ? next_wait : now + 1);
        if (top->eventsPending())
            next = std::min(next, top->nextTimeSlot());
        if (next > limit_ps)
            break;
        now = next;
        context->time(now);

        // drive the edges due now
        if (now == reset_release_ps)
            top->reset_button_n = 1;
        if (reference.due() == now) {
            reference.step();
            top->clk_ref = reference.level;
        }
        if (usb.due() == now) {
            usb.step();
            if (usb.level) {
                ft601.rising_edge(top->bus_reset_n, top->bus_rd_n, top->bus_oe_n, top->bus_wr_n,
                                  top->bus_data);
            } else {
                ft601.update_outputs();
                top->host_data = ft601.data;
                top->host_rxf_n = ft601.rxf_n;
                top->host_txe_n = ft601.txe_n;
            }
            top->usb_clk = usb.level;
        }
        for (int p = 0; p < 2; p++) {
            if (receive[p].due() != now)
                continue;
            receive[p].step();
            if (receive[p].level) {
                uint8_t byte;
                bool valid;
                phy[p].next_byte(byte, valid);
                if (p == 0) {
                    top->rx_byte0 = byte;
                    top->rx_valid0 = valid;
                } else {
                    top->rx_byte1 = byte;
                    top->rx_valid1 = valid;
                }
            }
            if (p == 0)
                top->phy0_rxc = receive[p].level;
            else
                top->phy1_rxc = receive[p].level;
        }

        top->eval();

        // sample the transmit pins after each TXC edge
        bool txc[2] = {bool(top->phy0_txc), bool(top->phy1_txc)};
        if (txc[0] != previous_txc[0])
            phy[0].transmit_edge(txc[0], top->phy0_tx_ctl, top->phy0_txd);
        if (txc[1] != previous_txc[1])
            phy[1].transmit_edge(txc[1], top->phy1_tx_ctl, top->phy1_txd);
        previous_txc[0] = txc[0];
        previous_txc[1] = txc[1];

        if (now >= next_wait) {
            for (SocketServer *server : servers)
                server->wait_reached(now);
            next_wait = UINT64_MAX;
            for (SocketServer *server : servers)
                next_wait = std::min(next_wait, server->next_wait());
            for (SocketServer *server : servers)
                server->poll(now);
        }

        if (now >= next_time_message) {
            for (SocketServer *server : servers)
                server->send_time(now);
            next_time_message += RBM_SOCKET_TIME_STEP_PS;
        }

        if (now < next_poll)
            continue;
        next_poll += poll_step_ps;

        // bridge words to the host, held in the FT601 while the client lags
        if (!ft601.from_device.empty()) {
            if (!bridge.connected()) {
                words_discarded += ft601.from_device.size();
                ft601.from_device.clear();
            } else if (bridge.backlog() < (1u << 18)) {
                std::vector<uint8_t> payload(ft601.from_device.size() * 4);
                for (size_t i = 0; i < ft601.from_device.size(); i++)
                    for (int k = 0; k < 4; k++)
                        payload[4 * i + k] = uint8_t(ft601.from_device[i] >> (8 * k));
                bridge.send(RBM_SOCKET_WORDS, payload.data(), payload.size(), now);
                ft601.from_device.clear();
            }
        }

        // frames to the port clients
        for (int p = 0; p < 2; p++) {
            while (!phy[p].frames_out.empty()) {
                const std::vector<uint8_t> &frame = phy[p].frames_out.front();
                if (port_socket[p].connected())
                    port_socket[p].send(RBM_SOCKET_FRAME, frame.data(), frame.size(), now);
                else
                    frames_discarded[p]++;
                phy[p].frames_out.pop_front();
            }
        }

        for (SocketServer *server : servers)
            server->poll(now);

        // messages from the clients
        SocketMessage message;
        while (bridge.take(message)) {
            if (message.kind == RBM_SOCKET_WORDS && message.payload.size() % 4 == 0) {
                for (size_t i = 0; i < message.payload.size(); i += 4)
                    ft601.host_queue.push_back(uint32_t(message.payload[i]) |
                                               uint32_t(message.payload[i + 1]) << 8 |
                                               uint32_t(message.payload[i + 2]) << 16 |
                                               uint32_t(message.payload[i + 3]) << 24);
            } else {
                bad_messages++;
                std::printf("bridge: message of kind %u and %zu bytes ignored\n", message.kind,
                            message.payload.size());
            }
        }
        for (int p = 0; p < 2; p++) {
            while (port_socket[p].take(message)) {
                if (message.kind == RBM_SOCKET_FRAME) {
                    phy[p].frame_from_client(message.payload);
                } else if (message.kind == RBM_SOCKET_PHY && message.payload.size() == 8) {
                    const uint8_t *bytes = message.payload.data();
                    uint32_t action = bytes[0] | bytes[1] << 8 | bytes[2] << 16 | uint32_t(bytes[3]) << 24;
                    uint32_t count = bytes[4] | bytes[5] << 8 | bytes[6] << 16 | uint32_t(bytes[7]) << 24;
                    phy[p].command(action, count);
                } else {
                    bad_messages++;
                    std::printf("port%d: message of kind %u and %zu bytes ignored\n", p,
                                message.kind, message.payload.size());
                }
            }
        }
        next_wait = UINT64_MAX;
        for (SocketServer *server : servers)
            next_wait = std::min(next_wait, server->next_wait());

        // progress
        double wall = wall_seconds();
        if (wall >= next_progress) {
            double elapsed = wall - wall_start;
            std::printf("rbm-sim: %.1f us simulated in %.1f s, %.1f us/s\n", now * 1e-6, elapsed,
                        now * 1e-6 / elapsed);
            next_progress = wall + options.progress_s;
        }
    }

    // flush what the clients are owed before the report
    for (SocketServer *server : servers)
        server->poll(now);
    top->final();

    double elapsed = wall_seconds() - wall_start;
    int sdram_errors = top->sdram_errors;
    int mdio_errors = top->mdio_errors;
    uint64_t refused = bridge.refused + port_socket[0].refused + port_socket[1].refused;
    bool failed = sdram_errors != 0 || mdio_errors != 0 || ft601.rule_errors != 0;

    std::printf("rbm-sim report\n");
    std::printf("stopped_by = %s\n", stop_requested ? "signal"
                                     : context->gotFinish() ? "finish" : "time_limit");
    std::printf("simulated_us = %.3f\n", now * 1e-6);
    std::printf("wall_s = %.1f\n", elapsed);
    std::printf("speed_us_per_s = %.1f\n", elapsed > 0.0 ? now * 1e-6 / elapsed : 0.0);
    std::printf("bridge_words_to_device = %llu\n", (unsigned long long)ft601.words_to_device);
    std::printf("bridge_words_from_device = %llu\n", (unsigned long long)ft601.words_from_device);
    std::printf("bridge_words_discarded = %llu\n", (unsigned long long)words_discarded);
    std::printf("bridge_words_waiting = %zu\n", ft601.host_queue.size() + ft601.to_device.size());
    for (int p = 0; p < 2; p++) {
        std::printf("port%d_frames_to_device = %llu\n", p, (unsigned long long)phy[p].frames_to_device);
        std::printf("port%d_frames_from_device = %llu\n", p, (unsigned long long)phy[p].frames_from_device);
        std::printf("port%d_fcs_errors = %llu\n", p, (unsigned long long)phy[p].fcs_errors);
        std::printf("port%d_bad_frames = %llu\n", p, (unsigned long long)phy[p].bad_frames);
        std::printf("port%d_phy_drops = %llu\n", p, (unsigned long long)phy[p].dropped);
        std::printf("port%d_phy_corrupted = %llu\n", p, (unsigned long long)phy[p].corrupted);
        std::printf("port%d_frames_rejected = %llu\n", p, (unsigned long long)phy[p].rejected);
        std::printf("port%d_frames_discarded = %llu\n", p, (unsigned long long)frames_discarded[p]);
        std::printf("port%d_queue_peak = %llu\n", p, (unsigned long long)phy[p].queue_peak);
    }
    std::printf("clients = %llu\n", (unsigned long long)(bridge.clients + port_socket[0].clients +
                                                         port_socket[1].clients));
    std::printf("clients_refused = %llu\n", (unsigned long long)refused);
    std::printf("messages_ignored = %llu\n", (unsigned long long)bad_messages);
    std::printf("ft601_rule_errors = %llu\n", (unsigned long long)ft601.rule_errors);
    std::printf("sdram_errors = %d\n", sdram_errors);
    std::printf("mdio_errors = %d\n", mdio_errors);
    std::printf("result = %s\n", failed ? "FAIL" : "PASS");
    return failed ? 1 : 0;
}
