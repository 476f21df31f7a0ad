/* Raw Ethernet transport */
#include <arpa/inet.h>
#include <errno.h>
#include <linux/if_packet.h>
#include <net/ethernet.h>
#include <net/if.h>
#include <poll.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <unistd.h>

#include "internal.h"

struct raw_context {
    struct transport_base base;
    int fd;
    int interface;
};

static uint64_t raw_now(void *context)
{
    (void)context;
    return monotonic_ns();
}

static void raw_close(void *context)
{
    struct raw_context *raw = context;

    close(raw->fd);
    free(raw);
}

static int raw_send(void *context, const void *frame, size_t length)
{
    struct raw_context *raw = context;

    if (length < RBM_SOCKET_FRAME_MIN || length > RBM_SOCKET_FRAME_MAX) {
        format_text(raw->base.text, "frame of %zu bytes is outside 60 to 1,514", length);
        return RBM_ERROR_ARGUMENT;
    }
    for (;;) {
        ssize_t sent = send(raw->fd, frame, length, 0);
        if (sent == (ssize_t)length)
            return RBM_OK;
        if (sent < 0 && errno == EINTR)
            continue;
        if (sent < 0 && (errno == ENOBUFS || errno == EAGAIN)) {
            struct pollfd entry = { .fd = raw->fd, .events = POLLOUT };
            poll(&entry, 1, 1);
            continue;
        }
        format_text(raw->base.text, "raw send: %s", sent < 0 ? strerror(errno) : "short send");
        return RBM_ERROR_SYSTEM;
    }
}

static long raw_receive(void *context, void *frame, size_t capacity, uint64_t deadline_ns)
{
    struct raw_context *raw = context;

    for (;;) {
        struct pollfd entry = { .fd = raw->fd, .events = POLLIN };
        struct sockaddr_ll from;
        socklen_t from_length = sizeof from;
        uint64_t now = monotonic_ns();
        int timeout_ms = now >= deadline_ns ? 0 : (int)((deadline_ns - now + 999999) / 1000000);
        ssize_t length;

        if (poll(&entry, 1, timeout_ms) < 0) {
            if (errno == EINTR)
                continue;
            format_text(raw->base.text, "poll: %s", strerror(errno));
            return RBM_ERROR_SYSTEM;
        }
        if (!(entry.revents & POLLIN)) {
            if (monotonic_ns() >= deadline_ns)
                return 0;
            continue;
        }

        length = recvfrom(raw->fd, frame, capacity, MSG_DONTWAIT | MSG_TRUNC,
                          (struct sockaddr *)&from, &from_length);
        if (length < 0) {
            if (errno == EAGAIN || errno == EWOULDBLOCK || errno == EINTR)
                continue;
            format_text(raw->base.text, "raw receive: %s", strerror(errno));
            return RBM_ERROR_SYSTEM;
        }

        /* the socket also sees our own frames going out */
        if (from.sll_pkttype == PACKET_OUTGOING)
            continue;
        if ((size_t)length > capacity) {
            format_text(raw->base.text, "frame of %zd bytes for a buffer of %zu", length, capacity);
            return RBM_ERROR_ARGUMENT;
        }
        return (long)length;
    }
}

static int raw_phy(void *context, unsigned action, uint32_t count)
{
    struct raw_context *raw = context;

    (void)action;
    (void)count;
    format_text(raw->base.text, "PHY control exists on sim: ports only");
    return RBM_ERROR_ARGUMENT;
}

int raw_port_open(const char *name, struct rbm_port_transport *transport, char *text)
{
    struct raw_context *raw = calloc(1, sizeof *raw);
    struct sockaddr_ll address;

    if (raw == NULL) {
        format_text(text, "out of memory");
        return RBM_ERROR_SYSTEM;
    }
    raw->interface = (int)if_nametoindex(name);
    if (raw->interface == 0) {
        format_text(text, "no interface %s: %s", name, strerror(errno));
        free(raw);
        return RBM_ERROR_ARGUMENT;
    }
    raw->fd = socket(AF_PACKET, SOCK_RAW | SOCK_CLOEXEC, htons(RBM_ETHERTYPE));
    if (raw->fd < 0) {
        format_text(text, "AF_PACKET socket: %s (needs CAP_NET_RAW)", strerror(errno));
        free(raw);
        return RBM_ERROR_SYSTEM;
    }

    memset(&address, 0, sizeof address);
    address.sll_family = AF_PACKET;
    address.sll_protocol = htons(RBM_ETHERTYPE);
    address.sll_ifindex = raw->interface;
    if (bind(raw->fd, (struct sockaddr *)&address, sizeof address) < 0) {
        format_text(text, "cannot bind to %s: %s", name, strerror(errno));
        close(raw->fd);
        free(raw);
        return RBM_ERROR_SYSTEM;
    }

    /* drop frames of any interface that arrived before the bind */
    {
        uint8_t frame[RBM_SOCKET_FRAME_MAX];
        while (recv(raw->fd, frame, sizeof frame, MSG_DONTWAIT) >= 0)
            continue;
    }

    transport->context = raw;
    transport->send = raw_send;
    transport->receive = raw_receive;
    transport->now = raw_now;
    transport->phy = raw_phy;
    transport->close = raw_close;
    return RBM_OK;
}
